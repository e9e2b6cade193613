// Predistortion stream output stage
module cfr_output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             output_due,
  input  logic             combine_valid,
  input  logic [3:0]       combine_index,
  input  logic [1:0]       corr_column,
  input  logic [3:0][31:0] corr_data,
  input  logic [511:0]     load_vector,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,

  output logic             overflow_event
);

  // hold two results
  // A slot takes x from the delay line, then shifts down one element per combine cycle, so x(j) is
  // always in element 0 and f(j) leaves its result in element 15. After 16 cycles the results stand
  // in order.
  logic [1:0][15:0][31:0] slot;
  logic [1:0]             done;
  logic                   head;
  logic [1:0]             count;
  logic [2:0]             send_beat;

  logic                   alloc_slot;
  logic                   alloc_ok;
  logic                   load_now;
  logic                   load_slot;
  logic                   combine_slot;
  logic                   combine_ok;

  logic                   full;
  logic                   free_slot;
  logic                   current_slot;
  logic [15:0][31:0]      head_vector;
  logic                   combining;
  logic [31:0]            delayed;
  logic [31:0]            correction;
  logic [16:0]            difference_i;
  logic [16:0]            difference_q;
  logic [15:0]            out_i;
  logic [15:0]            out_q;
  logic [31:0]            result;
  logic [1:0]             slot_write;
  logic [1:0]             slot_clk;
  logic                   combining_head;
  logic                   ready_stored;
  logic                   ready_bypass;
  logic                   take_beat;
  logic                   last_beat;
  logic                   tdata_clk;

  // allocate a slot or drop
  assign full = (count == 2'd2);
  assign free_slot = head ^ count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ok <= 1'b0;
      load_now <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      load_now <= output_due && !full;
      overflow_event <= output_due && full;
      if (output_due) begin
        alloc_ok <= !full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_due) begin
      alloc_slot <= free_slot;
      load_slot <= free_slot;
    end
  end

  // combine x(j) and f(j)
  // The first element of a window is combined before the allocation is copied, so it reads the allocation directly.
  assign current_slot = (combine_index == 4'd0) ? alloc_slot : combine_slot;
  assign combining = combine_valid && ((combine_index == 4'd0) ? alloc_ok : combine_ok);
  assign delayed = current_slot ? slot[1][0] : slot[0][0];
  assign correction = corr_data[corr_column];

  assign difference_i = {delayed[15], delayed[15:0]} - {correction[15], correction[15:0]};
  assign difference_q = {delayed[31], delayed[31:16]} - {correction[31], correction[31:16]};

  always_comb begin
    if (difference_i[16] && !difference_i[15]) begin
      out_i = 16'h8000;
    end else if (!difference_i[16] && difference_i[15]) begin
      out_i = 16'h7FFF;
    end else begin
      out_i = difference_i[15:0];
    end
    if (difference_q[16] && !difference_q[15]) begin
      out_q = 16'h8000;
    end else if (!difference_q[16] && difference_q[15]) begin
      out_q = 16'h7FFF;
    end else begin
      out_q = difference_q[15:0];
    end
  end

  assign result = {out_q, out_i};

  always_ff @(posedge clk) begin
    if (combine_valid && (combine_index == 4'd0)) begin
      combine_slot <= alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_ok <= 1'b0;
    end else if (combine_valid && (combine_index == 4'd0)) begin
      combine_ok <= alloc_ok;
    end
  end

  // load or shift a slot
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic [15:0][31:0] contents;

    assign slot_write[s] = (load_now && (load_slot == s)) || (combining && (current_slot == s));

    cfr_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      if (load_now && (load_slot == s)) begin
        contents <= load_vector;
      end else begin
        contents <= {result, contents[15:1]};
      end
    end

    assign slot[s] = contents;
  end

  // release finished beats
  // Element 2k+1 goes straight from the subtractor into the output register, beside element 2k in slot element 15.
  assign combining_head = combining && (current_slot == head);
  assign ready_stored = (count != 2'd0) && done[head];
  assign ready_bypass = (count != 2'd0) && combining_head && (combine_index == {send_beat, 1'b1});
  assign take_beat = (ready_stored || ready_bypass) && (!m_axis_tvalid || m_axis_tready);
  assign last_beat = take_beat && (send_beat == 3'd7);

  // count slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      head <= 1'b0;
      count <= '0;
      send_beat <= '0;
    end else begin
      if (output_due && !full) begin
        done[free_slot] <= 1'b0;
      end
      if (combining && (combine_index == 4'd15)) begin
        done[current_slot] <= 1'b1;
      end

      if (take_beat) begin
        send_beat <= send_beat + 3'd1;
      end
      if (last_beat) begin
        head <= !head;
      end

      if ((output_due && !full) && !last_beat) begin
        count <= count + 2'd1;
      end else if (!(output_due && !full) && last_beat) begin
        count <= count - 2'd1;
      end
    end
  end

  // drive the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (take_beat) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= (send_beat == 3'd7);
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  cfr_clock_gate u_tdata_gate (
    .clk       (clk),
    .enable    (take_beat),
    .scan_en   (scan_en),
    .gated_clk (tdata_clk)
  );

  assign head_vector = slot[head];

  always_ff @(posedge tdata_clk) begin
    if (ready_bypass) begin
      m_axis_tdata <= {result, head_vector[15]};
    end else begin
      m_axis_tdata <= {head_vector[{send_beat, 1'b1}], head_vector[{send_beat, 1'b0}]};
    end
  end

endmodule
