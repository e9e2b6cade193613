// Matrix store
module cfr_matrix_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [319:0] read_word
);

  // read the five SRAMs as one word
  for (genvar w = 0; w < 5; w++) begin : gen_ram
    cfr_store_ram u_ram (
      .rd_out  (read_word[64*w +: 64]),
      .addr_in (address),
      .we_in   (write),
      .wd_in   (write_data),
      .clk     (clk),
      .rst_n   (rst_n),
      .ce_in   (enable[w])
    );
  end

endmodule
