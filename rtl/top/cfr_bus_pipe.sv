// Column foot bus registers
module cfr_bus_pipe
  import cfr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    tile_rst_n,

  input  logic                    x_valid,
  input  logic [31:0]             x_data,
  input  logic [SET_BITS-1:0]     x_set,
  input  logic                    x_burst,
  input  logic                    e1_valid,
  input  logic [31:0]             e1_data,
  input  logic                    y1_valid,
  input  logic [31:0]             y1_data,
  input  logic                    e2_valid,
  input  logic [31:0]             e2_data,

  output logic                    bc_x_valid,
  output logic [31:0]             bc_x_data,
  output logic [SET_BITS-1:0]     bc_x_set,
  output logic                    bc_x_burst,
  output logic                    bc_e1_valid,
  output logic [31:0]             bc_e1_data,
  output logic                    bc_y1_valid,
  output logic [31:0]             bc_y1_data,
  output logic                    bc_e2_valid,
  output logic [31:0]             bc_e2_data,

  input  logic [1:0]              e1_row,
  input  logic [1:0]              y1_row,
  input  logic [1:0]              e2_row,
  input  logic [1:0]              corr_row,
  input  logic [3:0][31:0]        ga_e1_data,
  input  logic [3:0][31:0]        ga_y1_data,
  input  logic [3:0][31:0]        ga_e2_data,
  input  logic [3:0][31:0]        ga_corr_data,
  output logic [31:0]             e1_column,
  output logic [31:0]             y1_column,
  output logic [31:0]             e2_column,
  output logic [31:0]             corr_column,

  input  logic [3:0]              ld_valid_in,
  input  logic [3:0][6:0]         ld_addr_in,
  input  logic [3:0][19:0]        ld_data_in,
  output logic [3:0]              ld_valid,
  output logic [3:0][6:0]         ld_addr,
  output logic [3:0][19:0]        ld_data
);

  // register the tile reset
  // One stage only, so that the first coefficient write after a reset reaches a tile already out of reset.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // register valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_x_valid <= 1'b0;
      bc_e1_valid <= 1'b0;
      bc_y1_valid <= 1'b0;
      bc_e2_valid <= 1'b0;
      ld_valid <= '0;
    end else begin
      bc_x_valid <= x_valid;
      bc_e1_valid <= e1_valid;
      bc_y1_valid <= y1_valid;
      bc_e2_valid <= e2_valid;
      ld_valid <= ld_valid_in;
    end
  end

  // register broadcast data
  always_ff @(posedge clk) begin
    bc_x_data <= x_data;
    bc_x_set <= x_set;
    bc_x_burst <= x_burst;
    bc_e1_data <= e1_data;
    bc_y1_data <= y1_data;
    bc_e2_data <= e2_data;
  end

  // gather one row per bus
  always_ff @(posedge clk) begin
    e1_column <= ga_e1_data[e1_row];
    y1_column <= ga_y1_data[y1_row];
    e2_column <= ga_e2_data[e2_row];
    corr_column <= ga_corr_data[corr_row];
  end

  // register coefficient loads
  always_ff @(posedge clk) begin
    ld_addr <= ld_addr_in;
    ld_data <= ld_data_in;
  end

endmodule
