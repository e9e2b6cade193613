// Register file set
module cfr_coef_set (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_enable,
  input  logic                 write_column,
  input  logic [3:0]           write_index,
  input  logic [19:0]          write_data,
  input  logic [3:0][3:0]      read_index,
  output logic [3:0][19:0]     read_data
);

  logic [15:0][19:0] row_entry;
  logic [15:0][19:0] column_entry;

  // Hold row and column entries
  // Load each entry on its own gated clock to save a hold multiplexer on every flop.
  for (genvar i = 0; i < 16; i++) begin : entry
    logic        row_write;
    logic        column_write;
    logic        row_clk;
    logic        column_clk;
    logic [19:0] row_q;
    logic [19:0] column_q;

    assign row_write = write_enable && !write_column && write_index == 4'(i);
    assign column_write = write_enable && write_column && write_index == 4'(i);

    cfr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_write),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    cfr_clock_gate u_column_gate (
      .clk       (clk),
      .enable    (column_write),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= write_data;
    end

    always_ff @(posedge column_clk) begin
      column_q <= write_data;
    end

    assign row_entry[i] = row_q;
    assign column_entry[i] = column_q;
  end

  // Select within the set
  // Ports 0 and 2 serve the forward phases and read rows, ports 1 and 3 read columns.
  assign read_data[0] = row_entry[read_index[0]];
  assign read_data[1] = column_entry[read_index[1]];
  assign read_data[2] = row_entry[read_index[2]];
  assign read_data[3] = column_entry[read_index[3]];

endmodule
