// Matrix store SRAM wrapper
module cfr_store_ram (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        ce_in
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wd_q;

  // register the macro inputs beside its pins
  // The enables take the synchronous reset only. The flow clocks the macro
  // ahead of these flops, so a write they hold lands at the edge that clears
  // them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce_in;
      we_q <= we_in;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr_in;
    wd_q <= wd_in;
  end

  fakeram_256x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wd_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

endmodule
