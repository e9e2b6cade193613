// Command crossing between the AXI4-Lite and compute clocks
module cfr_cmd_cross (
  input  logic axil_clk,
  input  logic axil_rst_sync_n,
  input  logic clk,
  input  logic rst_sync_n,
  input  logic issue,
  output logic link_up,
  output logic pending,
  input  logic done,
  output logic taken
);

  logic compute_rst_seen_n;
  logic axil_rst_seen_n;
  logic request;
  logic acknowledge;

  // take the other domain's reset through one register
  always_ff @(posedge axil_clk) begin
    compute_rst_seen_n <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    axil_rst_seen_n <= axil_rst_sync_n;
  end

  // Both detectors stop while either end is being cleared. The direct reset terms cover the edges
  // before the other side's register has seen a reset. The registered terms cover the release of a
  // compute reset, which clears the compute end up to two cycles before the AXI4-Lite end.
  assign link_up = rst_sync_n & axil_rst_sync_n & compute_rst_seen_n & axil_rst_seen_n;

  // toggle the request
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n || !compute_rst_seen_n)
      request <= 1'b0;
    else if (issue)
      request <= !request;
  end

  // return the acknowledge
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !axil_rst_seen_n)
      acknowledge <= 1'b0;
    else if (done)
      acknowledge <= request;
  end

  assign pending = link_up & (request != acknowledge);
  assign taken = link_up & (request == acknowledge);

endmodule
