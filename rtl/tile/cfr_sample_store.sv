// Sample retention store
module cfr_sample_store
  import cfr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     capture_valid,
  input  logic [31:0]              capture_sample,
  input  logic [SET_BITS-1:0]      capture_set,
  input  logic                     capture_burst,
  input  logic [2:0]               tag_advance,
  output logic [2:0][SET_BITS-1:0] tag_set,
  input  logic                     subtract_advance,
  output logic [31:0]              subtract_sample,
  input  logic                     correct_advance,
  output logic [31:0]              correct_sample,
  output logic                     correct_burst,
  input  logic                     y1_valid,
  input  logic [31:0]              y1_data,
  input  logic                     y1_advance,
  output logic [31:0]              y1_sample
);

  // Size both stores for one vector every 16 cycles
  // Counted from bc_x element 0, x(t) is last read in cycle 140 and vector n + 9 overwrites it in cycle 145 at the
  // earliest. y1(t) is written in cycle 68 and last read in cycle 129, and vector n + 4 overwrites it in cycle 132.
  localparam int SAMPLE_DEPTH = 9;
  localparam int Y1_DEPTH = 4;

  logic [3:0]                                     write_ptr_q;
  logic [2:0][3:0]                                tag_ptr_q;
  logic [3:0]                                     subtract_ptr_q;
  logic [3:0]                                     correct_ptr_q;
  logic [SAMPLE_DEPTH-1:0][31:0]                  sample_entry;
  logic [SAMPLE_DEPTH-1:0][SET_BITS-1:0]          set_entry;
  logic [SAMPLE_DEPTH-1:0]                        burst_entry;
  logic [31:0]                                    subtract_sample_q;
  logic [31:0]                                    correct_sample_q;
  logic                                           correct_burst_q;
  logic [1:0]                                     y1_write_ptr_q;
  logic [1:0]                                     y1_read_ptr_q;
  logic [Y1_DEPTH-1:0][31:0]                      y1_entry;
  logic [31:0]                                    y1_sample_q;

  function automatic logic [3:0] next_slot(input logic [3:0] ptr);
    return (ptr == 4'(SAMPLE_DEPTH - 1)) ? 4'd0 : ptr + 4'd1;
  endfunction

  // Write captured samples with their set tag and burst bit
  for (genvar e = 0; e < SAMPLE_DEPTH; e++) begin : sample_slot
    logic                slot_clk;
    logic [31:0]         sample_q;
    logic [SET_BITS-1:0] set_q;
    logic                burst_q;

    cfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_valid && write_ptr_q == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sample_q <= capture_sample;
      set_q <= capture_set;
      burst_q <= capture_burst;
    end

    assign sample_entry[e] = sample_q;
    assign set_entry[e] = set_q;
    assign burst_entry[e] = burst_q;
  end

  // Advance the pointers
  // Every reader walks the vectors in launch order with its own pointer into the same entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      tag_ptr_q <= '0;
      subtract_ptr_q <= '0;
      correct_ptr_q <= '0;
    end else begin
      if (capture_valid) begin
        write_ptr_q <= next_slot(write_ptr_q);
      end
      for (int p = 0; p < 3; p++) begin
        if (tag_advance[p]) begin
          tag_ptr_q[p] <= next_slot(tag_ptr_q[p]);
        end
      end
      if (subtract_advance) begin
        subtract_ptr_q <= next_slot(subtract_ptr_q);
      end
      if (correct_advance) begin
        correct_ptr_q <= next_slot(correct_ptr_q);
      end
    end
  end

  // Read the set tags of phases 2 to 4
  for (genvar p = 0; p < 3; p++) begin : tag_read
    assign tag_set[p] = set_entry[tag_ptr_q[p]];
  end

  // Read the samples one cycle ahead of their use
  always_ff @(posedge clk) begin
    subtract_sample_q <= sample_entry[subtract_ptr_q];
    correct_sample_q <= sample_entry[correct_ptr_q];
    correct_burst_q <= burst_entry[correct_ptr_q];
  end

  assign subtract_sample = subtract_sample_q;
  assign correct_sample = correct_sample_q;
  assign correct_burst = correct_burst_q;

  // Write y1 as the first bound returns it
  for (genvar e = 0; e < Y1_DEPTH; e++) begin : y1_slot
    logic        slot_clk;
    logic [31:0] slot_q;

    cfr_clock_gate u_gate (
      .clk       (clk),
      .enable    (y1_valid && y1_write_ptr_q == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= y1_data;
    end

    assign y1_entry[e] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y1_write_ptr_q <= '0;
      y1_read_ptr_q <= '0;
    end else begin
      if (y1_valid) begin
        y1_write_ptr_q <= y1_write_ptr_q + 2'd1;
      end
      if (y1_advance) begin
        y1_read_ptr_q <= y1_read_ptr_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    y1_sample_q <= y1_entry[y1_read_ptr_q];
  end

  assign y1_sample = y1_sample_q;

endmodule
