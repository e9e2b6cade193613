// Gather and broadcast turnaround
module cfr_turnaround
  import cfr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            gather_valid,
  input  logic [1:0]      gather_column,
  input  logic [3:0][31:0] column_data,

  output logic            bc_valid,
  output logic [31:0]     bc_data
);

  // fill the turnaround with stages
  // Two of the TOP_TURN cycles are the column-foot registers of the gather and broadcast buses.
  localparam int STAGES = TOP_TURN - 2;

  logic [STAGES-1:0]       valid_pipe;
  logic [STAGES-1:0][31:0] data_pipe;

  // pick tile j and delay it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe[0] <= gather_valid;
      for (int i = 1; i < STAGES; i++) begin
        valid_pipe[i] <= valid_pipe[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[0] <= column_data[gather_column];
    for (int i = 1; i < STAGES; i++) begin
      data_pipe[i] <= data_pipe[i - 1];
    end
  end

  assign bc_valid = valid_pipe[STAGES - 1];
  assign bc_data = data_pipe[STAGES - 1];

endmodule
