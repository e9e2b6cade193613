// Predistortion stream output stage
module cfr_output_stage (
  input  logic             clk,
  input  logic             rst_n,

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

  // two result slots, element a at [a]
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
  logic [31:0]            gather;

  logic                   full;
  logic                   free_slot;
  logic                   current_slot;
  logic                   combining;
  logic [31:0]            delayed;
  logic [16:0]            difference_i;
  logic [16:0]            difference_q;
  logic [15:0]            out_i;
  logic [15:0]            out_q;
  logic [31:0]            result;
  logic                   combining_head;
  logic                   ready_stored;
  logic                   ready_bypass;
  logic                   take_beat;
  logic                   last_beat;

  // slot for a result that falls due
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

  // gather f(j)
  always_ff @(posedge clk) begin
    gather <= corr_data[corr_column];
  end

  // combine x(j) - f(j)
  // The first element of a window is combined before the allocation is copied, so it reads the allocation directly.
  assign current_slot = (combine_index == 4'd0) ? alloc_slot : combine_slot;
  assign combining = combine_valid && ((combine_index == 4'd0) ? alloc_ok : combine_ok);
  assign delayed = slot[current_slot][combine_index];

  assign difference_i = {delayed[15], delayed[15:0]} - {gather[15], gather[15:0]};
  assign difference_q = {delayed[31], delayed[31:16]} - {gather[31], gather[31:16]};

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

  // slot contents
  always_ff @(posedge clk) begin
    if (load_now) begin
      slot[load_slot] <= load_vector;
    end
    if (combining) begin
      slot[current_slot][combine_index] <= result;
    end
  end

  // beat k is ready once elements 2k and 2k+1 are combined
  // Element 2k+1 is taken straight from the subtractor in its own cycle to save a cycle of latency.
  assign combining_head = combining && (current_slot == head);
  assign ready_stored = (count != 2'd0) && (done[head] || (combining_head && (combine_index > {send_beat, 1'b1})));
  assign ready_bypass = (count != 2'd0) && combining_head && (combine_index == {send_beat, 1'b1});
  assign take_beat = (ready_stored || ready_bypass) && (!m_axis_tvalid || m_axis_tready);
  assign last_beat = take_beat && (send_beat == 3'd7);

  // slot bookkeeping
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

  // output register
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

  always_ff @(posedge clk) begin
    if (take_beat) begin
      m_axis_tdata[31:0] <= slot[head][{send_beat, 1'b0}];
      if (ready_bypass) begin
        m_axis_tdata[63:32] <= result;
      end else begin
        m_axis_tdata[63:32] <= slot[head][{send_beat, 1'b1}];
      end
    end
  end

endmodule
