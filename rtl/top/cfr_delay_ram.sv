// Delay line SRAM wrapper
module cfr_delay_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [5:0]   address_q;
  logic [255:0] write_data_q;

  // register the macro inputs beside its pins
  // The enables take the synchronous reset only. The flow clocks the macro
  // ahead of these flops, so a write they hold lands at the edge that clears
  // them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
