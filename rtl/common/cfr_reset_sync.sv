// Reset synchronizer
module cfr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic capture_n;
  logic settle_n;
  logic hold_n;

  // synchronize both edges
  always_ff @(posedge clk) begin
    capture_n <= rst_async_n;
    settle_n <= capture_n;
    hold_n <= settle_n;
  end

  // Keep every reset low for at least two cycles. The AXI4-Lite clock samples only every second
  // compute edge, and it must see every compute reset to clear its end of the command crossing.
  assign rst_sync_n = test_mode ? rst_async_n : (settle_n & hold_n);

endmodule
