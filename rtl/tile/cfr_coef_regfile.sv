// Coefficient register file
module cfr_coef_regfile
  import cfr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     write_valid,
  input  logic [6:0]               write_addr,
  input  logic [19:0]              write_data,
  input  logic [3:0]               read_valid,
  input  logic [3:0][SET_BITS-1:0] read_set,
  output logic [19:0]              port0_data,
  output logic [19:0]              port1_data,
  output logic [19:0]              port2_data,
  output logic [19:0]              port3_data
);

  logic [MATRIX_SETS-1:0][3:0][19:0] group_data;
  logic [3:0][19:0]                  port_select;
  logic [19:0]                       port0_data_q;
  logic [19:0]                       port1_data_q;
  logic [19:0]                       port2_data_q;
  logic [19:0]                       port3_data_q;

  // Place one group per set
  // Keep a copy of the four read indices in every group to limit the load on each copy to the first mux level
  // beside it.
  for (genvar s = 0; s < MATRIX_SETS; s++) begin : set_group
    logic            write_enable;
    logic [3:0][3:0] index_q;

    assign write_enable = write_valid && write_addr[6:5] == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index_q <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          if (read_valid[p]) begin
            index_q[p] <= index_q[p] + 4'd1;
          end
        end
      end
    end

    cfr_coef_set u_set (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_column (write_addr[4]),
      .write_index  (write_addr[3:0]),
      .write_data   (write_data),
      .read_index   (index_q),
      .read_data    (group_data[s])
    );
  end

  // Select the group of each port's set tag
  for (genvar p = 0; p < 4; p++) begin : port
    logic [MATRIX_SETS-1:0][19:0] chain;

    assign chain[0] = group_data[0][p];

    for (genvar s = 1; s < MATRIX_SETS; s++) begin : set_select
      assign chain[s] = (read_set[p] == SET_BITS'(s)) ? group_data[s][p] : chain[s - 1];
    end

    assign port_select[p] = chain[MATRIX_SETS - 1];
  end

  // Register the multiplier operands
  always_ff @(posedge clk) begin
    port0_data_q <= port_select[0];
    port1_data_q <= port_select[1];
    port2_data_q <= port_select[2];
    port3_data_q <= port_select[3];
  end

  assign port0_data = port0_data_q;
  assign port1_data = port1_data_q;
  assign port2_data = port2_data_q;
  assign port3_data = port3_data_q;

endmodule
