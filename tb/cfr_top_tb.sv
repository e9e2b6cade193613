// Hoatzin-CFR top-level testbench
`timescale 1ns/1ps

module cfr_top_tb;

  // case memories
  localparam int COMMAND_DEPTH = 8192;
  localparam int VECTOR_DEPTH = 2048;
  localparam int EXPECT_DEPTH = 8192;
  localparam int ALTERNATIVES = 16;
  localparam int SEGMENT_VECTORS = 4096;

  // opcodes
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_END = 8'h02;
  localparam logic [7:0] S_VECTOR = 8'h10;
  localparam logic [7:0] S_IDLE = 8'h11;
  localparam logic [7:0] S_WAIT_FLAG = 8'h12;
  localparam logic [7:0] S_POST = 8'h13;
  localparam logic [7:0] S_WAIT_PHASE = 8'h14;
  localparam logic [7:0] H_WRITE = 8'h20;
  localparam logic [7:0] H_READ = 8'h21;
  localparam logic [7:0] H_WAIT_B = 8'h22;
  localparam logic [7:0] H_WAIT = 8'h23;
  localparam logic [7:0] H_WAIT_FLAG = 8'h24;
  localparam logic [7:0] H_POST = 8'h25;
  localparam logic [7:0] H_WAIT_OUT = 8'h26;
  localparam logic [7:0] H_STROBE = 8'h27;
  localparam logic [7:0] H_RESET = 8'h28;
  localparam logic [7:0] H_SEGMENT = 8'h29;
  localparam logic [7:0] H_CLOSED = 8'h2A;
  localparam logic [7:0] H_DROPS = 8'h2B;
  localparam logic [7:0] H_QUIET = 8'h2C;
  localparam logic [7:0] H_FIGURE = 8'h2D;
  localparam logic [7:0] H_PRINT = 8'h2E;
  localparam logic [7:0] H_POLL = 8'h2F;
  localparam logic [7:0] R_READY = 8'h30;
  localparam logic [7:0] R_WAIT_FLAG = 8'h31;
  localparam logic [7:0] H_PRESENT = 8'h40;
  localparam logic [7:0] H_TEST_MODE = 8'h41;
  localparam logic [7:0] H_RESET_AFTER = 8'h42;
  localparam logic [7:0] H_RESET_SLOT = 8'h43;
  localparam logic [7:0] H_LATENCY = 8'h44;

  localparam int EXACT = 0;
  localparam int PREFIX = 1;
  localparam int SUBSEQUENCE = 2;
  localparam int STROBE_BEFORE = 1;
  localparam int STROBE_WITH = 2;
  localparam int STROBE_AFTER = 3;

  localparam int SLOT_CYCLES = 16;

  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] OVERFLOW_COUNT = 16'h060;

  // allowance for the reset synchronizers and a registered port
  localparam int RESET_SETTLE = 5;
  localparam int AXIL_RESET_SETTLE = 3;
  localparam int AXIL_TIMEOUT = 4000;

  // In test mode the ports drive the resets directly, so only the registered stream outputs lag.
  localparam int TEST_RESET_SETTLE = 1;
  localparam int TEST_AXIL_RESET_SETTLE = 0;

  // ports
  logic clk;
  logic rst_n;
  logic axil_clk;
  logic axil_rst_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic slot_strobe;
  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  cfr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .slot_strobe(slot_strobe),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  real period_ns;
  real skew;
  longint cycle;
  longint watchdog_cycles;
  bit started;
  bit failed;
  int host_pc;
  int stream_pc;
  int ready_pc;

  logic [127:0] commands [COMMAND_DEPTH];
  logic [511:0] vectors [VECTOR_DEPTH];
  logic [543:0] expected [EXPECT_DEPTH];
  bit flags [256];

  // stream side
  logic stream_strobe;
  logic host_strobe;
  int second_wait;
  bit stream_busy;
  bit stream_abort;
  bit stream_done;
  longint beat_time [VECTOR_DEPTH][8];
  realtime stream_edge_time;
  int phase_due;
  bit stream_placed;

  // output side
  int segment_base;
  int segment_number;
  int segment_count;
  int segment_alternatives;
  int segment_mode;
  int segment_received;
  int segment_position;
  bit [ALTERNATIVES-1:0] live;
  int out_beat;
  logic [511:0] out_vector;
  longint out_beat_time [8];
  longint out_vector_time [SEGMENT_VECTORS];
  int drops;
  longint max_latency;
  longint window_latency;
  longint latency_bound;
  longint last_output_cycle;

  // port checks
  bit closed_forever;
  longint closed_until;
  int reset_low_cycles;
  int axil_reset_low_cycles;
  bit stall_pending;
  logic [63:0] stall_data;
  logic stall_last;
  bit write_outstanding;
  bit read_outstanding;
  bit b_stalled;
  logic [1:0] b_stalled_resp;
  bit r_stalled;
  logic [31:0] r_stalled_data;
  logic [1:0] r_stalled_resp;

  // reset timing
  bit reset_after_write;
  bit reset_after_axil;
  int reset_after_offset;
  realtime axil_edge_time;
  realtime write_taken_time;
  realtime read_taken_time;
  realtime slot_origin;
  int release_edges;

  assign slot_strobe = stream_strobe | host_strobe;

  // Failure

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s: %s", test_name, reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // Clocks

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    skew = period_ns / 10.0;
    clk = 0;
    axil_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axil_clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
      clk = 1;
      axil_clk = 0;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog

  always @(posedge clk) begin
    if (started && cycle > watchdog_cycles)
      fail($sformatf("watchdog expired after %0d cycles, host at line %0d, stream at line %0d, ready at line %0d",
                     cycle, host_pc, stream_pc, ready_pc));
  end

  // Helpers

  function automatic string command_text(input logic [127:0] line);
    string text;
    text = "";
    for (int i = 14; i >= 0; i--) begin
      if (line[8 * i +: 8] != 0) text = {text, string'(line[8 * i +: 8])};
    end
    return text;
  endfunction

  // slot cycle of the clk cycle that starts at the given edge
  function automatic int slot_cycle(input realtime edge_time);
    longint cycles;
    cycles = longint'((edge_time - slot_origin) / period_ns);
    return int'(((cycles % SLOT_CYCLES) + SLOT_CYCLES) % SLOT_CYCLES);
  endfunction

  function automatic int cycles_between(input realtime from_time, input realtime to_time);
    return int'(longint'((to_time - from_time) / period_ns));
  endfunction

  function automatic string sample_text(input logic [31:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  // Output checking

  task automatic open_segment();
    logic [543:0] header;
    header = expected[segment_base];
    if (header[543:512] != 32'hFFFF_FFFF) fail($sformatf("expected-output header missing at line %0d", segment_base));
    segment_count = header[31:0];
    segment_alternatives = header[63:32];
    segment_mode = header[95:64];
    if (segment_alternatives < 1 || segment_alternatives > ALTERNATIVES) fail("bad number of alternatives");
    if (segment_count > SEGMENT_VECTORS) fail("segment too long for the bench");
    segment_received = 0;
    segment_position = 0;
    live = '0;
    for (int a = 0; a < segment_alternatives; a++) live[a] = 1'b1;
  endtask

  task automatic close_segment(input bit at_reset);
    case (segment_mode)
      EXACT: begin
        if (segment_received != segment_count)
          fail($sformatf("segment %0d: %0d of %0d vectors arrived", segment_number, segment_received, segment_count));
      end
      SUBSEQUENCE: begin
        if (segment_position != segment_count)
          fail($sformatf("segment %0d: last vector missing (%0d of %0d seen)", segment_number, segment_position, segment_count));
      end
      default: ;
    endcase
    if (out_beat != 0 && !at_reset) fail($sformatf("segment %0d ends inside an output vector", segment_number));
    $display("%s: segment %0d done, %0d of %0d vectors, %0d dropped", test_name, segment_number,
             segment_received, segment_count, drops);
    out_beat = 0;
    segment_base += 1 + segment_alternatives * segment_count;
    segment_number++;
  endtask

  task automatic report_mismatch(input int line, input logic [511:0] got);
    logic [511:0] want;
    int tag;
    want = expected[line][511:0];
    tag = expected[line][543:512];
    for (int a = 0; a < 16; a++) begin
      if (got[32 * a +: 32] != want[32 * a +: 32])
        $display("%s: segment %0d vector %0d (input %0d) antenna %0d: got %s, expected %s", test_name,
                 segment_number, segment_position, tag, a, sample_text(got[32 * a +: 32]),
                 sample_text(want[32 * a +: 32]));
    end
  endtask

  task automatic record_latency(input int tag);
    longint latency;
    longint worst;
    int worst_beat;
    worst = -1;
    worst_beat = 0;
    for (int k = 0; k < 8; k++) begin
      latency = out_beat_time[k] - beat_time[tag][k];
      if (latency > max_latency) max_latency = latency;
      if (latency > window_latency) window_latency = latency;
      if (latency > worst) begin
        worst = latency;
        worst_beat = k;
      end
    end
    if (latency_bound > 0 && worst > latency_bound)
      fail($sformatf("input %0d beat %0d: latency %0d cycles, over the bound of %0d", tag, worst_beat, worst,
                     latency_bound));
  endtask

  task automatic check_vector(input logic [511:0] got);
    bit [ALTERNATIVES-1:0] still;
    int line;
    int first_live;
    if (segment_mode == SUBSEQUENCE) begin
      for (int j = segment_position; j < segment_count; j++) begin
        if (expected[segment_base + 1 + j][511:0] == got) begin
          drops += j - segment_position;
          segment_position = j;
          record_latency(expected[segment_base + 1 + j][543:512]);
          out_vector_time[segment_received] = out_beat_time[0];
          segment_position++;
          segment_received++;
          return;
        end
      end
      if (segment_position < segment_count) report_mismatch(segment_base + 1 + segment_position, got);
      fail($sformatf("segment %0d: output vector %0d matches no later expected vector", segment_number, segment_received));
      return;
    end

    if (segment_position >= segment_count)
      fail($sformatf("segment %0d: unexpected output vector %0d", segment_number, segment_position));
    still = '0;
    first_live = -1;
    for (int a = 0; a < segment_alternatives; a++) begin
      line = segment_base + 1 + a * segment_count + segment_position;
      if (live[a] && first_live < 0) first_live = a;
      if (live[a] && expected[line][511:0] == got) still[a] = 1'b1;
    end
    if (still == 0) begin
      report_mismatch(segment_base + 1 + first_live * segment_count + segment_position, got);
      fail($sformatf("segment %0d: output vector %0d mismatch", segment_number, segment_position));
    end
    if (segment_alternatives > 1 && still != live)
      $display("%s: vector %0d narrows the alternatives to %b", test_name, segment_position, still);
    live = still;
    record_latency(expected[segment_base + 1 + segment_position][543:512]);
    out_vector_time[segment_received] = out_beat_time[0];
    segment_position++;
    segment_received++;
  endtask

  // Port monitor

  always @(posedge clk) begin
    if (started && !failed) begin

      // compute reset holds both stream ports
      if (!rst_n) reset_low_cycles++;
      else reset_low_cycles = 0;
      if (reset_low_cycles > (test_mode ? TEST_RESET_SETTLE : RESET_SETTLE)) begin
        if (s_axis_tready) fail("s_axis_tready high during compute reset");
        if (m_axis_tvalid) fail("m_axis_tvalid high during compute reset");
      end
      if ((closed_forever || cycle < closed_until) && s_axis_tready)
        fail("s_axis_tready high while no set may be open");

      // output stays put while stalled
      if (stall_pending && rst_n && reset_low_cycles == 0) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its handshake");
        if (m_axis_tdata != stall_data || m_axis_tlast != stall_last) fail("m_axis data changed while stalled");
      end
      stall_pending = m_axis_tvalid && !m_axis_tready && rst_n;
      stall_data = m_axis_tdata;
      stall_last = m_axis_tlast;

      // collect output beats
      if (m_axis_tvalid) last_output_cycle = cycle;
      if (m_axis_tvalid && m_axis_tready && rst_n) begin
        if (m_axis_tlast != (out_beat == 7))
          fail($sformatf("m_axis_tlast is %0d on beat %0d", m_axis_tlast, out_beat));
        out_vector[64 * out_beat +: 64] = m_axis_tdata;
        out_beat_time[out_beat] = cycle;
        out_beat++;
        if (out_beat == 8) begin
          out_beat = 0;
          check_vector(out_vector);
        end
      end
    end
  end

  always @(posedge axil_clk) begin
    if (started && !failed) begin
      if (!axil_rst_n) axil_reset_low_cycles++;
      else axil_reset_low_cycles = 0;
      if (axil_reset_low_cycles > (test_mode ? TEST_AXIL_RESET_SETTLE : AXIL_RESET_SETTLE)) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready) fail("AXI4-Lite ready high during its reset");
        if (s_axil_bvalid || s_axil_rvalid) fail("AXI4-Lite response valid during its reset");
      end
      if (axil_rst_n && s_axil_bvalid && !s_axil_bready && !write_outstanding) fail("bvalid with no write outstanding");
      if (axil_rst_n && s_axil_rvalid && !s_axil_rready && !read_outstanding) fail("rvalid with no read outstanding");

      // a response waits unchanged for its ready
      if (axil_rst_n && b_stalled && (!s_axil_bvalid || s_axil_bresp != b_stalled_resp))
        fail("B response changed before bready");
      if (axil_rst_n && r_stalled && (!s_axil_rvalid || s_axil_rdata != r_stalled_data || s_axil_rresp != r_stalled_resp))
        fail("R response changed before rready");
      b_stalled = axil_rst_n && s_axil_bvalid && !s_axil_bready;
      b_stalled_resp = s_axil_bresp;
      r_stalled = axil_rst_n && s_axil_rvalid && !s_axil_rready;
      r_stalled_data = s_axil_rdata;
      r_stalled_resp = s_axil_rresp;
    end
  end

  // Slot grid

  // The sequencer's slot starts at the edge that releases the synchronized compute reset, the third
  // edge after the port rises. In test mode the port drives that reset, so the slot starts one edge
  // before the first edge that sees the port high.
  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 3) begin
      release_edges++;
      if (test_mode && release_edges == 1) slot_origin = $realtime - period_ns;
      if (!test_mode && release_edges == 3) slot_origin = $realtime;
    end
  end

  // Resets

  task automatic apply_reset(input bit axil, input bit level);
    if (!axil) begin
      rst_n = level;
      if (!level) begin
        if (stream_busy) stream_abort = 1;
        drops = 0;
      end
      $display("%s: compute reset %s at %0t", test_name, level ? "released" : "asserted", $time);
    end else begin
      axil_rst_n = level;

      // drop the valids, as an AXI master does in reset
      if (!level) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        write_outstanding = 0;
        read_outstanding = 0;
      end
      $display("%s: AXI4-Lite reset %s at %0t", test_name, level ? "released" : "asserted", $time);
    end
  endtask

  task automatic reset_at(input realtime due, input bit axil, input bit level);
    #(due - $realtime);
    $display("%s: %0s reset port %0s at %0.1f ns", test_name, axil ? "AXI4-Lite" : "compute", level ? "rises" : "falls",
             $realtime);
    apply_reset(axil, level);
  endtask

  // AXI4-Lite master

  // A bench NBA made right after an edge reaches the DUT's flops at that same edge in Verilator 5, so
  // every bench process samples at the edge and drives a skew later with blocking assignments.
  logic axil_awready_seen;
  logic axil_wready_seen;
  logic axil_bvalid_seen;
  logic [1:0] axil_bresp_seen;
  logic axil_arready_seen;
  logic axil_rvalid_seen;
  logic [31:0] axil_rdata_seen;
  logic [1:0] axil_rresp_seen;

  task automatic axil_edge();
    @(posedge axil_clk);
    axil_edge_time = $realtime;
    axil_awready_seen = s_axil_awready;
    axil_wready_seen = s_axil_wready;
    axil_bvalid_seen = s_axil_bvalid;
    axil_bresp_seen = s_axil_bresp;
    axil_arready_seen = s_axil_arready;
    axil_rvalid_seen = s_axil_rvalid;
    axil_rdata_seen = s_axil_rdata;
    axil_rresp_seen = s_axil_rresp;
    #(skew);
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit wait_b, input int hold, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    realtime taken_time;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      axil_edge();
      if (s_axil_awvalid && axil_awready_seen) begin
        address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && axil_wready_seen) begin
        data_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (++waited > AXIL_TIMEOUT) fail($sformatf("write to 0x%03h not taken", address));
    end
    write_outstanding = 1;
    write_taken_time = axil_edge_time;

    // time a reset from the edge that took this write, and go on meanwhile
    if (reset_after_write) begin
      reset_after_write = 0;
      taken_time = axil_edge_time;
      $display("%s: write to 0x%03h taken at %0.1f ns", test_name, address, taken_time);
      fork
        automatic realtime due = taken_time + period_ns * reset_after_offset / 1000.0;
        automatic bit axil = reset_after_axil;
        reset_at(due, axil, 1'b0);
      join_none
    end
    response = 2'b00;
    if (wait_b) axil_take_b(hold, response);
  endtask

  task automatic axil_take_b(input int hold, output logic [1:0] response);
    int waited;

    // keep bready low for a while first
    repeat (hold) axil_edge();
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      axil_edge();
      if (++waited > AXIL_TIMEOUT) fail("write response missing");
    end while (!axil_bvalid_seen);
    response = axil_bresp_seen;
    s_axil_bready = 1'b0;
    write_outstanding = 0;
  endtask

  task automatic axil_read(input logic [15:0] address, input int hold, output logic [31:0] data,
                           output logic [1:0] response);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      axil_edge();
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read of 0x%03h not taken", address));
    end while (!axil_arready_seen);
    read_taken_time = axil_edge_time;
    s_axil_arvalid = 1'b0;
    read_outstanding = 1;

    // keep rready low for a while first
    repeat (hold) axil_edge();
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      axil_edge();
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read data of 0x%03h missing", address));
    end while (!axil_rvalid_seen);
    data = axil_rdata_seen;
    response = axil_rresp_seen;
    s_axil_rready = 1'b0;
    read_outstanding = 0;
  endtask

  // Stream master

  logic ready_seen;
  longint stream_cycle;

  task automatic stream_step();
    @(posedge clk);
    ready_seen = s_axis_tready;
    stream_cycle = cycle;
    stream_edge_time = $realtime;
    #(skew);
    stream_strobe = 1'b0;
    if (second_wait > 0) begin
      second_wait--;
      if (second_wait == 0) stream_strobe = 1'b1;
    end
  endtask

  task automatic send_vector(input logic [127:0] line, output bit aborted);
    int index;
    int gap;
    int beats;
    int last;
    int strobe_mode;
    int second;
    int waited;
    logic [511:0] data;
    index = line[119:96];
    beats = line[3:0];
    last = line[7:4];
    strobe_mode = line[9:8];
    second = line[23:16];
    data = vectors[index];
    aborted = 0;

    for (int k = 0; k < beats; k++) begin
      gap = (k == 0) ? int'(line[95:64]) : int'(line[32 + 4 * (k - 1) +: 4]);

      // idle cycles before the beat
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        for (int i = 0; i < gap; i++) begin
          if (k == 0 && strobe_mode == STROBE_BEFORE && i == gap - 1) begin
            stream_strobe = 1'b1;
            second_wait = second;
          end
          stream_step();
          if (stream_abort) begin
            aborted = 1;
            return;
          end
        end
      end

      // present the beat
      s_axis_tvalid = 1'b1;
      s_axis_tdata = data[64 * k +: 64];
      s_axis_tlast = (k == last);
      if (k == 0 && strobe_mode == STROBE_WITH) begin
        stream_strobe = 1'b1;
        second_wait = second;
      end
      waited = -1;
      do begin
        stream_step();
        waited++;
        if (stream_abort) begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          aborted = 1;
          return;
        end
      end while (!ready_seen);
      beat_time[index][k] = stream_cycle;
      if (stream_placed && waited > 0)
        $display("%s: input %0d beat %0d waited %0d cycles for s_axis_tready", test_name, index, k, waited);

      // check where a placed vector landed on the slot grid
      if (k == 0 && phase_due >= 0) begin
        $display("%s: input %0d first beat in slot cycle %0d", test_name, index,
                 slot_cycle(stream_edge_time - period_ns));
        if (slot_cycle(stream_edge_time - period_ns) != phase_due)
          fail($sformatf("input %0d first beat in slot cycle %0d, not %0d", index,
                         slot_cycle(stream_edge_time - period_ns), phase_due));
        phase_due = -1;
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      if (k == 0 && strobe_mode == STROBE_AFTER) begin
        stream_strobe = 1'b1;
        second_wait = second;
      end
    end
  endtask

  task automatic stream_thread();
    logic [127:0] line;
    bit aborted;
    stream_pc = 1;
    forever begin
      line = commands[stream_pc];
      if (line[127:120] == OP_END) break;
      if (stream_abort && line[127:120] == S_WAIT_FLAG) begin
        stream_abort = 0;
        $display("%s: stream resumes after the reset", test_name);
      end
      if (!stream_abort) begin
        stream_busy = 1;
        case (line[127:120])
          S_VECTOR: begin
            send_vector(line, aborted);
            if (aborted) $display("%s: stream stopped by the reset at input %0d", test_name, line[119:96]);
          end
          S_IDLE: begin
            s_axis_tvalid = 1'b0;
            for (int i = 0; i < int'(line[95:64]) && !stream_abort; i++) stream_step();
          end
          S_WAIT_FLAG: begin
            s_axis_tvalid = 1'b0;
            if (line[0] && !flags[line[103:96]])
              fail($sformatf("stream reached flag %0d before the host set it", line[103:96]));
            stream_busy = 0;
            while (!flags[line[103:96]]) stream_step();
            stream_busy = 1;
          end
          S_POST: flags[line[103:96]] = 1;
          S_WAIT_PHASE: begin
            // idle until the next cycle in the given slot cycle, where the next first beat goes
            s_axis_tvalid = 1'b0;
            s_axis_tlast = 1'b0;
            do stream_step();
            while (slot_cycle(stream_edge_time) != int'(line[99:96]) && !stream_abort);
            phase_due = int'(line[99:96]);
            stream_placed = 1;
          end
          default: ;
        endcase
      end
      stream_pc++;
    end
    s_axis_tvalid = 1'b0;
    stream_busy = 0;
    stream_done = 1;
    repeat (4) stream_step();
  endtask

  // Downstream ready

  task automatic ready_thread();
    logic [127:0] line;
    ready_pc = 1;
    forever begin
      line = commands[ready_pc];
      if (line[127:120] == OP_END) break;
      case (line[127:120])
        R_READY: begin
          m_axis_tready = line[96];
          repeat (int'(line[95:64])) begin
            @(posedge clk);
            #(skew);
          end
        end
        R_WAIT_FLAG: begin
          while (!flags[line[103:96]]) begin
            @(posedge clk);
            #(skew);
          end
        end
        default: ;
      endcase
      ready_pc++;
    end
  endtask

  // Host

  task automatic host_thread();
    logic [127:0] line;
    logic [7:0] op;
    logic [15:0] address;
    logic [31:0] b_field;
    logic [31:0] c_field;
    logic [31:0] d_field;
    logic [31:0] data;
    logic [1:0] response;
    longint deadline;
    host_pc = 1;
    forever begin
      line = commands[host_pc];
      op = line[127:120];
      address = line[111:96];
      b_field = line[95:64];
      c_field = line[63:32];
      d_field = line[31:0];
      if (op == OP_END) break;
      case (op)
        H_WRITE: begin
          axil_write(address, b_field, d_field[3:0], !d_field[8], int'(d_field[23:16]), response);
          if (d_field[9] && !d_field[8])
            $display("%s: write to 0x%03h answered, response taken %0d cycles after the write", test_name, address,
                     cycles_between(write_taken_time, axil_edge_time));
          if (!d_field[8] && response != d_field[5:4])
            fail($sformatf("write 0x%08h to 0x%03h: response %0d, expected %0d", b_field, address, response, d_field[5:4]));
          if (!d_field[8] && response == 2'b00 && address == STATUS && b_field[1]) drops = 0;
        end
        H_WAIT_B: begin
          axil_take_b(0, response);
          if (response != d_field[5:4])
            fail($sformatf("command response %0d, expected %0d", response, d_field[5:4]));
        end
        H_READ: begin
          axil_read(address, int'(d_field[23:16]), data, response);
          if (d_field[9])
            $display("%s: read of 0x%03h taken %0d cycles after the compute reset release, %0d after the last write: 0x%08h",
                     test_name, address, cycles_between(slot_origin, read_taken_time),
                     cycles_between(write_taken_time, read_taken_time), data);
          if (response != d_field[5:4])
            fail($sformatf("read of 0x%03h: response %0d, expected %0d", address, response, d_field[5:4]));
          if ((data & c_field) != (b_field & c_field))
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, b_field, c_field));
        end
        H_POLL: begin
          deadline = cycle + d_field;
          do begin
            axil_read(address, 0, data, response);
            if (cycle > deadline)
              fail($sformatf("0x%03h still 0x%08h, waiting for 0x%08h under mask 0x%08h", address, data, b_field, c_field));
          end while ((data & c_field) != (b_field & c_field));
        end
        H_WAIT: begin
          repeat (int'(b_field)) @(posedge clk);
          #(skew);
        end
        H_WAIT_FLAG: begin
          if (!flags[line[103:96]]) begin
            while (!flags[line[103:96]]) @(posedge clk);
            #(skew);
          end
        end
        H_POST: flags[line[103:96]] = 1;
        H_WAIT_OUT: begin
          deadline = cycle + c_field;
          if (segment_received < int'(b_field)) begin
            while (segment_received < int'(b_field)) begin
              @(posedge clk);
              if (cycle > deadline)
                fail($sformatf("segment %0d: %0d of %0d vectors after %0d cycles", segment_number, segment_received, b_field, c_field));
            end
            #(skew);
          end
        end
        H_QUIET: begin
          deadline = cycle + c_field;
          do begin
            @(posedge clk);
            if (cycle > deadline) fail("output never went quiet");
          end while (cycle - last_output_cycle < b_field || stream_busy);
          #(skew);
        end
        H_STROBE: begin
          @(posedge clk);
          #(skew);
          host_strobe = 1'b1;
          @(posedge clk);
          #(skew);
          host_strobe = 1'b0;
        end
        H_RESET: begin
          @(posedge axil_clk);
          #(period_ns * c_field / 1000.0);
          apply_reset(line[96], b_field[0]);
        end
        H_RESET_AFTER: begin
          reset_after_write = 1;
          reset_after_axil = line[96];
          reset_after_offset = c_field;
        end
        H_RESET_SLOT: begin
          // assert the compute reset inside the first cycle of the next slot
          do @(posedge clk);
          while (longint'(($realtime - slot_origin) / period_ns) % SLOT_CYCLES != 0);
          $display("%s: slot starts at %0.1f ns", test_name, $realtime);
          reset_at($realtime + period_ns * c_field / 1000.0, 1'b0, 1'b0);
        end
        H_SEGMENT: begin
          close_segment(segment_mode == PREFIX);
          open_segment();
        end
        H_CLOSED: begin
          closed_forever = (b_field == 32'hFFFF_FFFF);
          closed_until = (b_field == 32'hFFFF_FFFF) ? 0 : cycle + b_field;
        end
        H_DROPS: begin
          axil_read(OVERFLOW_COUNT, 0, data, response);
          if (response != 0 || data[15:0] != drops[15:0])
            fail($sformatf("OVERFLOW_COUNT %0d, but %0d vectors were dropped", data[15:0], drops));
          axil_read(STATUS, 0, data, response);
          if (data[1] != (drops != 0)) fail($sformatf("STATUS.overflow %0d with %0d drops", data[1], drops));
          $display("%s: %0d dropped vectors counted", test_name, drops);
        end
        H_FIGURE: begin
          if (address == 1) begin
            if (segment_received < int'(b_field) + 2) fail("too few vectors for the throughput figure");
            $display("FIGURE vector_cycles %0.2f",
                     real'(out_vector_time[segment_received - 1] - out_vector_time[b_field]) /
                     real'(segment_received - 1 - b_field));
          end else begin
            $display("FIGURE latency_cycles %0d", max_latency);
          end
        end
        H_PRINT: $display("%s: %s", test_name, command_text(line));
        H_LATENCY: begin
          if (line[96]) begin
            $display("%s: largest latency %0d cycles since the bound of %0d was set", test_name, window_latency,
                     latency_bound);
          end else begin
            latency_bound = b_field;
            window_latency = 0;
          end
        end
        H_PRESENT: begin
          // drive an access and leave it to the next access or reset
          if (d_field[12]) begin
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
          end else begin
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = b_field;
            s_axil_wstrb = d_field[3:0];
            s_axil_wvalid = 1'b1;
          end
        end
        H_TEST_MODE: begin
          @(posedge clk);
          #(skew);
          test_mode = b_field[0];
          $display("%s: test_mode %0d at %0t", test_name, test_mode, $time);
        end
        default: ;
      endcase
      host_pc++;
    end

    // wind up
    deadline = cycle + 20000;
    while (!stream_done) begin
      @(posedge clk);
      if (cycle > deadline) fail("stream never finished");
    end
    repeat (64) @(posedge clk);
    close_segment(0);
    if (expected[segment_base][543:512] == 32'hFFFF_FFFF) fail("expected outputs left over");
    $display("%s: %0d segments checked in %0d cycles, largest latency %0d cycles", test_name, segment_number, cycle,
             max_latency);
    $display("BENCH PASS");
    $finish;
  endtask

  // Run

  initial begin
    logic [127:0] header;
    started = 0;
    failed = 0;
    cycle = 0;
    rst_n = 0;
    axil_rst_n = 0;
    s_axis_tdata = '0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    m_axis_tready = 1;
    stream_strobe = 0;
    host_strobe = 0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    second_wait = 0;
    stream_busy = 0;
    stream_abort = 0;
    stream_done = 0;
    drops = 0;
    max_latency = 0;
    window_latency = 0;
    latency_bound = 0;
    phase_due = -1;
    stream_placed = 0;
    last_output_cycle = 0;
    closed_forever = 0;
    closed_until = 0;
    reset_low_cycles = 0;
    axil_reset_low_cycles = 0;
    stall_pending = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    reset_after_write = 0;
    slot_origin = 0;
    release_edges = 0;
    b_stalled = 0;
    r_stalled = 0;
    out_beat = 0;
    segment_base = 0;
    segment_number = 0;
    foreach (flags[i]) flags[i] = 0;
    foreach (commands[i]) commands[i] = '0;
    foreach (expected[i]) expected[i] = '0;

    // load the case
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    $readmemh($sformatf("tests/cases/%s.cmd", test_name), commands);
    $readmemh($sformatf("tests/cases/%s.vec", test_name), vectors);
    $readmemh($sformatf("tests/cases/%s.exp", test_name), expected);
    header = commands[0];
    if (header[127:120] != OP_HEADER) fail($sformatf("no case for test %s", test_name));
    watchdog_cycles = header[95:64];
    $display("%s: clk period %0.3f ns, %0d vectors, watchdog %0d cycles", test_name, period_ns, header[63:32],
             watchdog_cycles);
    open_segment();

    // hold both resets, then release them after an axil_clk edge
    repeat (4) @(posedge clk);
    started = 1;
    repeat (16) @(posedge clk);
    @(posedge axil_clk);
    #(period_ns * 0.3);
    rst_n = 1;
    axil_rst_n = 1;
    $display("%s: resets released at %0t", test_name, $time);

    fork
      stream_thread();
      ready_thread();
    join_none
    host_thread();
  end

endmodule
