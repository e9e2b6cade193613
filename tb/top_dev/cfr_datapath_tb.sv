// Datapath testbench with tile stand-ins

module cfr_datapath_tb;
  import cfr_pkg::*;

  localparam int LATENCY_LIMIT = 320;
  localparam int LAUNCH_TO_TILE = 2;
  localparam int FILTER_SHIFT = 2;
  localparam int NONE = -1;

  typedef logic [15:0][31:0] vector_t;

  // set burst lengths of the first scenario
  localparam int BURST_LENGTH [8] = '{1, 2, 3, 7, 8, 9, 20, 5};

  // set stand-in taps h(0) to h(7)
  localparam int TAP [8] = '{3, -1, 2, 1, -2, 1, -1, 4};

  // record a kept input vector
  class InputVector;
    vector_t x;
    int      beat_cycle [8];
    int      tag;
    int      burst_id;
    bit      timed;
    int      flight_start;
    int      flight_stop;
  endclass

  // record an output vector
  class OutputVector;
    vector_t x;
    int      beat_cycle [8];
  endclass

  // record a vector being assembled
  class DroppedVector;
    int tag;
    int flight_start;
    int flight_stop;
  endclass

  typedef struct {
    logic [63:0] data;
    logic        last;
    int          avail;
  } beat_t;

  typedef struct {
    int          start;
    logic [31:0] value;
  } ga_slot_t;

  // run the clock and count cycles
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  int cycle = -1;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  // instantiate the datapath
  logic                        rst_n;
  logic [63:0]                 s_axis_tdata;
  logic                        s_axis_tvalid;
  logic                        s_axis_tready;
  logic                        s_axis_tlast;
  logic [63:0]                 m_axis_tdata;
  logic                        m_axis_tvalid;
  logic                        m_axis_tready;
  logic                        m_axis_tlast;
  logic [SET_BITS-1:0]         tag_set;
  logic                        stream_open;
  logic [MATRIX_SETS-1:0]      set_in_flight;
  logic                        framing_event;
  logic                        overflow_event;
  logic [15:0]                 host_ld_valid;
  logic [15:0][6:0]            host_ld_addr;
  logic [15:0][19:0]           host_ld_data;
  logic [3:0]                  tile_rst_n;
  logic [3:0]                  bc_x_valid;
  logic [3:0][31:0]            bc_x_data;
  logic [3:0][SET_BITS-1:0]    bc_x_set;
  logic [3:0]                  bc_x_burst;
  logic [3:0]                  bc_e1_valid;
  logic [3:0][31:0]            bc_e1_data;
  logic [3:0]                  bc_y1_valid;
  logic [3:0][31:0]            bc_y1_data;
  logic [3:0]                  bc_e2_valid;
  logic [3:0][31:0]            bc_e2_data;
  logic [15:0][31:0]           ga_e1_data;
  logic [15:0][31:0]           ga_y1_data;
  logic [15:0][31:0]           ga_e2_data;
  logic [15:0][31:0]           ga_corr_data;
  logic [15:0]                 ld_valid;
  logic [15:0][6:0]            ld_addr;
  logic [15:0][19:0]           ld_data;

  cfr_datapath dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .tag_set        (tag_set),
    .stream_open    (stream_open),
    .set_in_flight  (set_in_flight),
    .framing_event  (framing_event),
    .overflow_event (overflow_event),
    .host_ld_valid  (host_ld_valid),
    .host_ld_addr   (host_ld_addr),
    .host_ld_data   (host_ld_data),
    .tile_rst_n     (tile_rst_n),
    .bc_x_valid     (bc_x_valid),
    .bc_x_data      (bc_x_data),
    .bc_x_set       (bc_x_set),
    .bc_x_burst     (bc_x_burst),
    .bc_e1_valid    (bc_e1_valid),
    .bc_e1_data     (bc_e1_data),
    .bc_y1_valid    (bc_y1_valid),
    .bc_y1_data     (bc_y1_data),
    .bc_e2_valid    (bc_e2_valid),
    .bc_e2_data     (bc_e2_data),
    .ga_e1_data     (ga_e1_data),
    .ga_y1_data     (ga_y1_data),
    .ga_e2_data     (ga_e2_data),
    .ga_corr_data   (ga_corr_data),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data)
  );

  // model the tile arithmetic
  // The stand-in is linear, so a zero vector gives a zero correction, and every element of every bus
  // changes the result.

  function automatic int lane(input logic [31:0] word, input int index);
    logic signed [15:0] value;
    value = (index == 0) ? word[15:0] : word[31:16];
    return int'(value);
  endfunction

  function automatic logic [31:0] pack(input int value_i, input int value_q);
    return {16'(value_q), 16'(value_i)};
  endfunction

  function automatic int row_weight(input int t, input int a, input int index);
    return ((t * 5 + a * 3 + index * 7) % 5) - 2;
  endfunction

  function automatic int column_weight(input int b, input int t, input int index);
    return ((b * 3 + t * 7 + index * 2) % 3) - 1;
  endfunction

  function automatic logic [31:0] model_forward(input vector_t u, input int t);
    int sum [2];
    for (int l = 0; l < 2; l++) begin
      sum[l] = 0;
      for (int a = 0; a < 16; a++) begin
        sum[l] += lane(u[a], l) * row_weight(t, a, l);
      end
      sum[l] = sum[l] >>> 5;
    end
    return pack(sum[0], sum[1]);
  endfunction

  function automatic logic [31:0] model_back(input vector_t e, input logic [31:0] base, input int t);
    int sum [2];
    for (int l = 0; l < 2; l++) begin
      sum[l] = 0;
      for (int b = 0; b < 16; b++) begin
        sum[l] += lane(e[b], l) * column_weight(b, t, l);
      end
      sum[l] = lane(base, l) - (sum[l] >>> 3);
    end
    return pack(sum[0], sum[1]);
  endfunction

  function automatic logic [31:0] model_correction(input vector_t e2, input logic [31:0] x_t,
                                                   input logic [31:0] y1_t, input int t);
    logic [31:0] back;
    back = model_back(e2, 32'd0, t);
    return pack(lane(x_t, 0) - lane(y1_t, 0) - lane(back, 0), lane(x_t, 1) - lane(y1_t, 1) - lane(back, 1));
  endfunction

  // filter with the burst mask
  function automatic logic [31:0] model_filter(input vector_t history, input logic [15:0] bits);
    logic [15:0] keep;
    int          sum [2];
    keep = '0;
    keep[7] = 1'b1;
    for (int k = 6; k >= 0; k--) begin
      keep[k] = keep[k + 1] && (bits[k] == bits[k + 1]);
    end
    for (int k = 8; k < 16; k++) begin
      keep[k] = keep[k - 1] && (bits[k] == bits[k - 1]);
    end
    for (int l = 0; l < 2; l++) begin
      sum[l] = 0;
      for (int j = 0; j < 8; j++) begin
        if (keep[j]) begin
          sum[l] += TAP[j] * lane(history[j], l);
        end
        if (keep[15 - j]) begin
          sum[l] += TAP[j] * lane(history[15 - j], l);
        end
      end
      sum[l] = sum[l] >>> FILTER_SHIFT;
    end
    return pack(sum[0], sum[1]);
  endfunction

  function automatic vector_t model_vector_correction(input vector_t x);
    vector_t e1;
    vector_t y1;
    vector_t e2;
    vector_t c;
    for (int t = 0; t < 16; t++) begin
      e1[t] = model_forward(x, t);
    end
    for (int t = 0; t < 16; t++) begin
      y1[t] = model_back(e1, x[t], t);
    end
    for (int t = 0; t < 16; t++) begin
      e2[t] = model_forward(y1, t);
    end
    for (int t = 0; t < 16; t++) begin
      c[t] = model_correction(e2, x[t], y1[t], t);
    end
    return c;
  endfunction

  function automatic int saturate(input int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  // keep bench state, cleared at each compute reset

  beat_t        source [$];
  InputVector   kept [$];
  OutputVector  received [$];
  DroppedVector dropped [$];
  int           burst_end_at [$];
  logic         kept_bits [$];

  int  matched = 0;
  int  expected_index = 0;
  int  overflow_count = 0;
  int  framing_count = 0;
  int  framing_expected = 0;
  int  real_launches = 0;
  int  fill_launches = 0;
  int  bubbles = 0;
  int  latency_max = 0;
  int  latency_timed_max = 0;

  bit  timed_scenario = 1'b0;
  bit  allow_skips = 1'b0;
  int  ready_mode = 0;
  int  ready_percent = 100;
  int  tag_change_percent = 0;
  int  open_close_percent = 0;
  int  open_hold = 0;
  bit  mid_vector_closed = 1'b0;

  // drive the precoder stream

  // Beats stay on offer through a compute reset, which must not accept them.
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(source.pop_front());
    end
    if ((source.size() > 0) && (source[0].avail <= cycle + 1)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= source[0].data;
      s_axis_tlast <= source[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {$urandom, $urandom};
      s_axis_tlast <= 1'($urandom_range(1));
    end
  end

  // follow framing, burst ends and set tags

  int           in_beat = 0;
  int           idle_cycles = 0;
  InputVector   assembling;
  DroppedVector opened;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_beat = 0;
      idle_cycles = 0;
      if (s_axis_tready) begin
        $display("ERROR %0d: s_axis_tready high in reset", cycle);
        errors++;
      end
    end else begin
      if (!s_axis_tvalid) begin
        idle_cycles++;
        if (idle_cycles == 16) begin
          burst_end_at.push_back(cycle);
          if (in_beat != 0) begin
            dropped[$].flight_stop = cycle;
            framing_expected++;
            in_beat = 0;
          end
        end
      end else begin
        idle_cycles = 0;
      end

      if (s_axis_tvalid && s_axis_tready) begin
        if (in_beat == 0) begin
          if (!stream_open) begin
            $display("ERROR %0d: first beat accepted while the stream is closed", cycle);
            errors++;
          end
          assembling = new();
          assembling.tag = int'(tag_set);
          assembling.burst_id = burst_end_at.size();
          assembling.timed = timed_scenario;
          assembling.flight_start = cycle + 1;
          assembling.flight_stop = NONE;
          opened = new();
          opened.tag = assembling.tag;
          opened.flight_start = cycle + 1;
          opened.flight_stop = NONE;
          dropped.push_back(opened);
        end else if (!stream_open) begin
          mid_vector_closed = 1'b1;
        end
        assembling.x[2 * in_beat] = s_axis_tdata[31:0];
        assembling.x[2 * in_beat + 1] = s_axis_tdata[63:32];
        assembling.beat_cycle[in_beat] = cycle;
        if (s_axis_tlast != (in_beat == 7)) begin
          dropped[$].flight_stop = cycle;
          framing_expected++;
          in_beat = 0;
        end else if (in_beat == 7) begin
          void'(dropped.pop_back());
          kept.push_back(assembling);
          in_beat = 0;
        end else begin
          in_beat++;
        end
      end

      if (framing_event) begin
        framing_count++;
      end
      if (overflow_event) begin
        overflow_count++;
      end
    end
  end

  // stand in for the host

  int                open_delay = 0;
  logic [15:0]       ld_valid_q;
  logic [15:0][6:0]  ld_addr_q;
  logic [15:0][19:0] ld_data_q;
  logic              rst_n_q;

  bit reset_request = 1'b1;

  always @(posedge clk) begin
    rst_n <= !reset_request;
    rst_n_q <= rst_n;
    ld_valid_q <= host_ld_valid;
    ld_addr_q <= host_ld_addr;
    ld_data_q <= host_ld_data;
    for (int k = 0; k < 16; k++) begin
      host_ld_valid[k] <= 1'($urandom_range(1));
      host_ld_addr[k] <= 7'($urandom);
      host_ld_data[k] <= 20'($urandom);
    end

    if (reset_request) begin
      stream_open <= 1'b0;
    end else if (open_delay > 0) begin
      open_delay--;
      stream_open <= 1'b0;
    end else if (open_hold > 0) begin
      open_hold--;
    end else if ($urandom_range(99) < open_close_percent) begin
      stream_open <= !stream_open;
      open_hold = 10 + $urandom_range(30);
    end else begin
      stream_open <= 1'b1;
    end

    if ($urandom_range(99) < tag_change_percent) begin
      tag_set <= 2'($urandom_range(MATRIX_SETS - 1));
    end

    // check the column-foot register of loads and reset
    if (cycle > 2) begin
      if ((ld_valid != (rst_n_q ? ld_valid_q : 16'h0000)) || (ld_addr != ld_addr_q) || (ld_data != ld_data_q)) begin
        $display("ERROR %0d: coefficient load bus differs from the host's one cycle earlier", cycle);
        errors++;
      end
      if (tile_rst_n != {4{rst_n_q}}) begin
        $display("ERROR %0d: tile reset is not the datapath reset delayed by one cycle", cycle);
        errors++;
      end
    end
  end

  // take the predistortion stream

  int          out_beat = 0;
  OutputVector collecting;

  always @(posedge clk) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom_range(99) < ready_percent);
      default: m_axis_tready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_beat = 0;
      if (!rst_n_q && m_axis_tvalid) begin
        $display("ERROR %0d: m_axis_tvalid high in reset", cycle);
        errors++;
      end
    end else if (m_axis_tvalid && m_axis_tready) begin
      if (out_beat == 0) begin
        collecting = new();
      end
      collecting.x[2 * out_beat] = m_axis_tdata[31:0];
      collecting.x[2 * out_beat + 1] = m_axis_tdata[63:32];
      collecting.beat_cycle[out_beat] = cycle;
      if (m_axis_tlast != (out_beat == 7)) begin
        $display("ERROR %0d: m_axis_tlast %0b on beat %0d", cycle, m_axis_tlast, out_beat);
        errors++;
      end
      if (out_beat == 7) begin
        received.push_back(collecting);
        out_beat = 0;
      end else begin
        out_beat++;
      end
    end
  end

  // check the delay line port and sets in flight

  always @(posedge clk) begin
    if (dut.u_delay_line.store_write && dut.u_delay_line.load_read) begin
      $display("ERROR %0d: delay line written and read in one cycle", cycle);
      errors++;
    end

    if (rst_n && rst_n_q) begin
      foreach (kept[i]) begin
        if ((cycle >= kept[i].flight_start) && ((kept[i].flight_stop == NONE) || (cycle < kept[i].flight_stop))) begin
          if (!set_in_flight[kept[i].tag]) begin
            $display("ERROR %0d: set %0d not in flight for vector %0d", cycle, kept[i].tag, i);
            errors++;
          end
        end
      end
      foreach (dropped[i]) begin
        if ((cycle >= dropped[i].flight_start) && ((dropped[i].flight_stop == NONE) || (cycle < dropped[i].flight_stop))) begin
          if (!set_in_flight[dropped[i].tag]) begin
            $display("ERROR %0d: set %0d not in flight for a vector being assembled", cycle, dropped[i].tag);
            errors++;
          end
        end
      end
    end
  end

  // stand in for the tiles
  // Each holds every ga output for 16 cycles from the cycle that the schedule constants give, and
  // shows noise outside that window, so a gather off by one cycle fails.

  int launch_start_phase = NONE;
  int last_launch_start = NONE;
  int last_real_start = NONE;
  int last_real_burst_id = NONE;
  int fills_since_real = 0;
  bit last_launch_bit = 1'b0;

  for (genvar t = 0; t < 16; t++) begin : gen_tile_model
    localparam int COLUMN = t % 4;

    vector_t          x_group;
    vector_t          e1_group;
    vector_t          y1_group;
    vector_t          e2_group;
    int               x_count;
    int               e1_count;
    int               y1_count;
    int               e2_count;
    int               x_first;
    int               e1_first;
    int               y1_first;
    int               e2_first;
    logic [SET_BITS-1:0] x_set;
    logic             x_burst;

    logic [31:0]      pending_x [$];
    logic [31:0]      pending_x_back [$];
    logic             pending_burst [$];
    int               pending_real [$];
    logic [31:0]      pending_y1 [$];
    vector_t          history;
    logic [15:0]      history_bits;

    ga_slot_t         e1_slots [$];
    ga_slot_t         y1_slots [$];
    ga_slot_t         e2_slots [$];
    ga_slot_t         corr_slots [$];
    logic [31:0]      e1_out;
    logic [31:0]      y1_out;
    logic [31:0]      e2_out;
    logic [31:0]      corr_out;

    assign ga_e1_data[t] = e1_out;
    assign ga_y1_data[t] = y1_out;
    assign ga_e2_data[t] = e2_out;
    assign ga_corr_data[t] = corr_out;

    function automatic logic [31:0] show(ref ga_slot_t slots [$], input int now);
      while ((slots.size() > 0) && (slots[0].start + 16 <= now)) begin
        void'(slots.pop_front());
      end
      if ((slots.size() > 0) && (slots[0].start <= now)) begin
        return slots[0].value;
      end
      return $urandom;
    endfunction

    always @(posedge clk) begin
      if (!tile_rst_n[COLUMN]) begin
        x_count = 0;
        e1_count = 0;
        y1_count = 0;
        e2_count = 0;
        pending_x.delete();
        pending_x_back.delete();
        pending_burst.delete();
        pending_real.delete();
        pending_y1.delete();
        history = '0;
        history_bits = '0;
        e1_slots.delete();
        y1_slots.delete();
        e2_slots.delete();
        corr_slots.delete();
      end else begin
        // take phase 1 input
        if (bc_x_valid[COLUMN]) begin
          if (x_count == 0) begin
            x_first = cycle;
            x_set = bc_x_set[COLUMN];
            x_burst = bc_x_burst[COLUMN];
          end else if ((x_set != bc_x_set[COLUMN]) || (x_burst != bc_x_burst[COLUMN])) begin
            $display("ERROR %0d: tile %0d bc_x set or burst changed inside a vector", cycle, t);
            errors++;
          end
          x_group[x_count] = bc_x_data[COLUMN];
          x_count++;
          if (x_count == 16) begin
            x_count = 0;
            e1_slots.push_back('{x_first + TILE_GA_E1, model_forward(x_group, t)});
            pending_x.push_back(x_group[t]);
            pending_x_back.push_back(x_group[t]);
            pending_burst.push_back(x_burst);
            if (t == 0) begin
              pending_real.push_back(check_launch(x_group, x_first, x_set, x_burst));
            end
          end
        end else if (x_count != 0) begin
          $display("ERROR %0d: tile %0d bc_x group broken after %0d elements", cycle, t, x_count);
          errors++;
          x_count = 0;
        end

        // take phase 2 input
        if (bc_e1_valid[COLUMN]) begin
          if (e1_count == 0) begin
            e1_first = cycle;
          end
          e1_group[e1_count] = bc_e1_data[COLUMN];
          e1_count++;
          if (e1_count == 16) begin
            e1_count = 0;
            pending_y1.push_back(model_back(e1_group, pending_x_back.pop_front(), t));
            y1_slots.push_back('{e1_first + TILE_GA_Y1, pending_y1[$]});
          end
        end else if (e1_count != 0) begin
          $display("ERROR %0d: tile %0d bc_e1 group broken", cycle, t);
          errors++;
          e1_count = 0;
        end

        // take phase 3 input
        if (bc_y1_valid[COLUMN]) begin
          if (y1_count == 0) begin
            y1_first = cycle;
          end
          y1_group[y1_count] = bc_y1_data[COLUMN];
          y1_count++;
          if (y1_count == 16) begin
            y1_count = 0;
            e2_slots.push_back('{y1_first + TILE_GA_E2, model_forward(y1_group, t)});
          end
        end else if (y1_count != 0) begin
          $display("ERROR %0d: tile %0d bc_y1 group broken", cycle, t);
          errors++;
          y1_count = 0;
        end

        // take phase 4 input and filter
        if (bc_e2_valid[COLUMN]) begin
          if (e2_count == 0) begin
            e2_first = cycle;
          end
          e2_group[e2_count] = bc_e2_data[COLUMN];
          e2_count++;
          if (e2_count == 16) begin
            e2_count = 0;
            if ((pending_x.size() == 0) || (pending_y1.size() == 0)) begin
              $display("ERROR %0d: tile %0d phase 4 without a vector", cycle, t);
              errors++;
            end else begin
              history = {history[14:0], model_correction(e2_group, pending_x[0], pending_y1[0], t)};
              history_bits = {history_bits[14:0], pending_burst[0]};
              void'(pending_x.pop_front());
              void'(pending_burst.pop_front());
              void'(pending_y1.pop_front());
              corr_slots.push_back('{e2_first + TILE_GA_CORR, model_filter(history, history_bits)});
              if (t == 0) begin
                if (pending_real[0] != NONE) begin
                  kept[pending_real[0]].flight_stop = e2_first + TILE_GA_CORR;
                end
                void'(pending_real.pop_front());
              end
            end
          end
        end else if (e2_count != 0) begin
          $display("ERROR %0d: tile %0d bc_e2 group broken", cycle, t);
          errors++;
          e2_count = 0;
        end
      end

      e1_out <= show(e1_slots, cycle + 1);
      y1_out <= show(y1_slots, cycle + 1);
      e2_out <= show(e2_slots, cycle + 1);
      corr_out <= show(corr_slots, cycle + 1);
    end
  end

  // check launches on tile 0's bc_x
  function automatic int check_launch(input vector_t x, input int first, input logic [SET_BITS-1:0] set,
                                      input logic burst);
    int decision;
    int index;
    decision = first - LAUNCH_TO_TILE;
    if (launch_start_phase == NONE) begin
      launch_start_phase = first % 16;
    end else if ((first % 16) != launch_start_phase) begin
      $display("ERROR %0d: launch off the slot grid", first);
      errors++;
    end

    // check a fill vector
    if (x == '0) begin
      fill_launches++;
      fills_since_real++;
      if (last_real_start == NONE) begin
        $display("ERROR %0d: fill without a real vector before it", first);
        errors++;
      end else begin
        if (burst != last_launch_bit) begin
          $display("ERROR %0d: fill burst bit differs from the vector before it", first);
          errors++;
        end
        if (fills_since_real > 7) begin
          $display("ERROR %0d: more than seven launches after a real vector", first);
          errors++;
        end
        if ((burst_end_at.size() <= last_real_burst_id) || (burst_end_at[last_real_burst_id] >= decision)) begin
          $display("ERROR %0d: fill before the burst of the last real vector ended", first);
          errors++;
        end
      end
      last_launch_start = first;
      last_launch_bit = burst;
      return NONE;
    end

    // check a real vector in input order
    index = real_launches;
    real_launches++;
    if (index >= kept.size()) begin
      $display("ERROR %0d: launch of a vector that was never kept", first);
      errors++;
      return NONE;
    end
    if (kept[index].x != x) begin
      $display("ERROR %0d: launch %0d carries the wrong data", first, index);
      errors++;
    end
    if (int'(set) != kept[index].tag) begin
      $display("ERROR %0d: launch %0d set %0d, expected %0d", first, index, set, kept[index].tag);
      errors++;
    end
    if (index > 0) begin
      if ((burst != kept_bit(index - 1)) != (kept[index].burst_id != kept[index - 1].burst_id)) begin
        $display("ERROR %0d: burst bit of launch %0d does not follow the burst ends", first, index);
        errors++;
      end
    end
    kept_bits.push_back(burst);
    if ((last_real_start != NONE) && (kept[index].burst_id == last_real_burst_id)) begin
      if (fills_since_real != 0) begin
        $display("ERROR %0d: fill between two vectors of one burst", first);
        errors++;
      end
      if (first - last_launch_start > 16) begin
        bubbles += (first - last_launch_start) / 16 - 1;
      end
    end
    fills_since_real = 0;
    last_real_start = first;
    last_real_burst_id = kept[index].burst_id;
    last_launch_start = first;
    last_launch_bit = burst;
    return index;
  endfunction

  function automatic logic kept_bit(input int index);
    return kept_bits[index];
  endfunction

  // form the expected output

  vector_t corrections [$];

  function automatic vector_t expected_output(input int m);
    vector_t result;
    vector_t history;
    for (int i = corrections.size(); i < kept.size(); i++) begin
      corrections.push_back(model_vector_correction(kept[i].x));
    end
    for (int t = 0; t < 16; t++) begin
      for (int k = 0; k < 16; k++) begin
        int n;
        n = m + 7 - k;
        if ((n >= 0) && (n < kept.size()) && (kept[n].burst_id == kept[m].burst_id)) begin
          history[k] = corrections[n][t];
        end else begin
          history[k] = '0;
        end
      end
      begin
        logic [31:0] f;
        f = model_filter(history, 16'h0000);
        result[t] = pack(saturate(lane(kept[m].x[t], 0) - lane(f, 0)), saturate(lane(kept[m].x[t], 1) - lane(f, 1)));
      end
    end
    return result;
  endfunction

  // match outputs to kept vectors
  // Outputs come in input order, and only vectors counted by overflow events may be missing.
  task automatic compare_outputs(input string name, input bit truncated);
    int skips;
    int output_start;
    skips = 0;
    output_start = matched;
    while (matched < received.size()) begin
      vector_t expected;
      if (expected_index >= kept.size()) begin
        $display("ERROR %s: output %0d has no input vector", name, matched);
        errors++;
        matched++;
        continue;
      end
      expected = expected_output(expected_index);
      if (expected == received[matched].x) begin
        for (int k = 0; k < 8; k++) begin
          int latency;
          latency = received[matched].beat_cycle[k] - kept[expected_index].beat_cycle[k];
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (kept[expected_index].timed && (latency > latency_timed_max)) begin
            latency_timed_max = latency;
          end
          if (kept[expected_index].timed && (latency > LATENCY_LIMIT)) begin
            $display("ERROR %s: vector %0d beat %0d latency %0d", name, expected_index, k, latency);
            errors++;
          end
        end
        matched++;
        expected_index++;
      end else if (allow_skips && (overflow_count > 0)) begin
        skips++;
        overflow_count--;
        expected_index++;
      end else begin
        $display("ERROR %s: output %0d differs from vector %0d", name, matched, expected_index);
        for (int m = 0; m < kept.size(); m++) begin
          if (expected_output(m) == received[matched].x) begin
            $display("  output %0d equals vector %0d", matched, m);
          end
        end
        for (int a = 0; a < 16; a++) begin
          if (expected[a] != received[matched].x[a]) begin
            $display("  element %0d: got %08h expected %08h", a, received[matched].x[a], expected[a]);
          end
        end
        errors++;
        matched++;
        expected_index++;
      end
    end
    if (!truncated) begin
      while (allow_skips && (overflow_count > 0) && (expected_index < kept.size())) begin
        overflow_count--;
        expected_index++;
      end
      if (expected_index != kept.size()) begin
        $display("ERROR %s: %0d vectors kept, %0d accounted for", name, kept.size(), expected_index);
        errors++;
      end
      if (overflow_count != 0) begin
        $display("ERROR %s: %0d overflow events without a dropped vector", name, overflow_count);
        errors++;
      end
    end
    if (framing_count != framing_expected) begin
      $display("ERROR %s: %0d framing events, expected %0d", name, framing_count, framing_expected);
      errors++;
    end
    $display("  %-12s %4d vectors out, %0d skipped on overflow, %0d launches real, %0d fill, %0d bubbles, framing %0d, latency %0d (timed %0d)",
             name, matched - output_start, skips, real_launches, fill_launches, bubbles, framing_count, latency_max, latency_timed_max);
  endtask

  task automatic clear_epoch();
    source.delete();
    kept.delete();
    received.delete();
    dropped.delete();
    burst_end_at.delete();
    corrections.delete();
    kept_bits.delete();
    matched = 0;
    expected_index = 0;
    overflow_count = 0;
    framing_count = 0;
    framing_expected = 0;
    real_launches = 0;
    launch_start_phase = NONE;
    last_launch_start = NONE;
    last_real_start = NONE;
    last_real_burst_id = NONE;
    fills_since_real = 0;
  endtask

  // make stimulus

  function automatic logic [31:0] random_sample();
    return pack($urandom_range(8000) - 4000, $urandom_range(8000) - 4000) | 32'h1;
  endfunction

  // pace beats at 61.44 Msps
  // Beat i arrives ceil(i * 1e6 / 491520) cycles after the first.
  function automatic int paced_offset(input int beat);
    return (beat * 1000000 + 491519) / 491520;
  endfunction

  int release_cycle = 0;

  task automatic queue_vectors(input int count, input bit paced, input int start);
    for (int v = 0; v < count; v++) begin
      for (int k = 0; k < 8; k++) begin
        beat_t beat;
        beat.data = {random_sample(), random_sample()};
        beat.last = (k == 7);
        beat.avail = paced ? start + paced_offset(v * 8 + k) : start;
        source.push_back(beat);
      end
    end
  endtask

  task automatic wait_idle(input int gap);
    while (source.size() != 0) begin
      @(negedge clk);
    end
    repeat (gap) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // request a compute reset
  // The request takes effect at the next edge, like the reset synchronizer's output.
  task automatic compute_reset(input int length, input int delay);
    reset_request = 1'b1;
    wait_cycles(length);
    open_delay = delay;
    reset_request = 1'b0;
    @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    rst_n_q = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    tag_set = '0;
    stream_open = 1'b0;
    host_ld_valid = '0;
    host_ld_addr = '0;
    host_ld_data = '0;

    $display("cfr_datapath_tb: TILE_GA_E1 %0d TILE_GA_Y1 %0d TILE_GA_E2 %0d TILE_GA_CORR %0d TOP_TURN %0d",
             TILE_GA_E1, TILE_GA_Y1, TILE_GA_E2, TILE_GA_CORR, TOP_TURN);
    if ((TILE_GA_E1 < 16) || (TILE_GA_Y1 < 16) || (TILE_GA_E2 < 16) || (TILE_GA_CORR < 16)) begin
      $fatal(1, "tile stand-in needs every schedule constant at 16 or more");
    end

    // reset with beats waiting
    wait_cycles(3);
    queue_vectors(2, 1'b0, 0);
    compute_reset(5, 40);

    // open the stream late, then send bursts
    $display("scenario: stream closed after reset, then paced bursts");
    timed_scenario = 1'b1;
    wait_idle(300);
    for (int i = 0; i < 8; i++) begin
      queue_vectors(BURST_LENGTH[i], 1'b1, cycle + 1);
      wait_idle(200 + 37 * i);
    end
    wait_idle(400);
    compare_outputs("bursts", 1'b0);

    // send a long paced burst
    $display("scenario: long burst at 61.44 Msps");
    bubbles = 0;
    queue_vectors(180, 1'b1, cycle + 1);
    wait_idle(500);
    compare_outputs("long", 1'b0);
    if (bubbles == 0) begin
      $display("ERROR long: no bubble seen at 61.44 Msps");
      errors++;
    end

    // restart bursts while fills are due
    $display("scenario: burst restarts");
    for (int i = 0; i < 64; i++) begin
      wait_cycles(i % 16);
      queue_vectors(1 + (i % 9), 1'b1, cycle + 1);
      wait_idle(17 + 2 * i);
      queue_vectors(9, 1'b1, cycle + 1);
      wait_idle(150 + 7 * (i % 5));
    end
    wait_idle(400);
    compare_outputs("restart", 1'b0);

    // leave gaps of 15 to 17 idle cycles
    $display("scenario: idle gaps at the burst-end threshold");
    for (int i = 0; i < 12; i++) begin
      int start;
      start = cycle + 1;
      queue_vectors(1, 1'b0, start);
      queue_vectors(1, 1'b0, start + 8 + 15 + (i % 3));
      wait_idle(120 + 5 * i);
    end
    wait_idle(400);
    compare_outputs("gap edges", 1'b0);

    // send at full rate
    $display("scenario: full-rate input with backpressure");
    queue_vectors(40, 1'b0, cycle + 1);
    wait_idle(100);
    for (int i = 0; i < 10; i++) begin
      queue_vectors(1 + i, 1'b0, cycle + 1);
      wait_idle(3 + 5 * i);
    end
    wait_idle(400);
    compare_outputs("full rate", 1'b0);

    // break the framing
    // Dropped vectors delay the followers of the vectors before them, so no latency bound applies here.
    $display("scenario: framing errors");
    timed_scenario = 1'b0;
    for (int i = 0; i < 6; i++) begin
      int start;
      start = cycle + 1;
      queue_vectors(3, 1'b1, start);
      case (i)
        0: source[8 + 3].last = 1'b1;
        1: source[8 + 7].last = 1'b0;
        2: source[0].last = 1'b1;
        3: begin
          void'(source.pop_back());
          void'(source.pop_back());
          void'(source.pop_back());
        end
        4: begin
          source[16 + 6].last = 1'b1;
          source[16 + 7].last = 1'b1;
        end
        default: begin
          for (int k = 0; k < 4; k++) begin
            source[8 + k].avail = source[8 + k].avail + 40;
          end
          for (int k = 4; k < 24; k++) begin
            source[k].avail = source[k].avail + 60;
          end
        end
      endcase
      wait_idle(250);
    end
    wait_idle(400);
    compare_outputs("framing", 1'b0);

    // switch tags and stream_open
    $display("scenario: set tag changes and stream_open switching");
    timed_scenario = 1'b0;
    tag_change_percent = 10;
    open_close_percent = 4;
    for (int i = 0; i < 6; i++) begin
      queue_vectors(12, 1'b1, cycle + 1);
      wait_idle(20 + 30 * i);
    end
    tag_change_percent = 0;
    open_close_percent = 0;
    wait_idle(400);
    compare_outputs("tags", 1'b0);
    if (!mid_vector_closed) begin
      $display("ERROR tags: no beat was accepted inside a vector while the stream was closed");
      errors++;
    end

    // stall the output stream
    $display("scenario: downstream backpressure and overflow");
    ready_mode = 1;
    ready_percent = 70;
    queue_vectors(60, 1'b1, cycle + 1);
    wait_idle(600);
    compare_outputs("backpressure", 1'b0);
    allow_skips = 1'b1;
    queue_vectors(40, 1'b1, cycle + 1);
    wait_cycles(250);
    ready_mode = 2;
    wait_cycles(260);
    ready_mode = 0;
    wait_idle(600);
    if (overflow_count == 0) begin
      $display("ERROR overflow: stall did not overflow the output buffer");
      errors++;
    end
    compare_outputs("overflow", 1'b0);
    allow_skips = 1'b0;

    // reset in mid-traffic
    $display("scenario: compute reset in mid-traffic");
    timed_scenario = 1'b1;
    queue_vectors(30, 1'b1, cycle + 1);
    wait_cycles(420);
    reset_request = 1'b1;
    wait_cycles(4);
    compare_outputs("before reset", 1'b1);
    clear_epoch();
    open_delay = 0;
    queue_vectors(25, 1'b1, cycle + 1);
    release_cycle = cycle + 1;
    reset_request = 1'b0;
    wait_idle(600);
    compare_outputs("after reset", 1'b0);
    if ((kept.size() == 0) || (kept[0].beat_cycle[0] != release_cycle)) begin
      $display("ERROR reset: first beat not accepted in the first cycle after the reset");
      errors++;
    end

    // finish the run
    wait_cycles(50);
    if (set_in_flight != '0) begin
      $display("ERROR end: set_in_flight %b with nothing in flight", set_in_flight);
      errors++;
    end
    $display("FIGURE latency_cycles %0d", latency_timed_max);
    if (errors != 0) begin
      $fatal(1, "cfr_datapath_tb FAILED with %0d errors", errors);
    end
    $display("cfr_datapath_tb PASSED");
    $finish;
  end

endmodule
