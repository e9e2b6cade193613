// Input vector delay line
module cfr_delay_line (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         store_write,
  input  logic [511:0] store_vector,
  input  logic         load_read,
  output logic [511:0] load_vector
);

  logic [5:0] write_address;
  logic [5:0] read_address;
  logic       enable;
  logic [5:0] address;

  // step write and read addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
    end else begin
      if (store_write) begin
        write_address <= write_address + 6'd1;
      end
      if (load_read) begin
        read_address <= read_address + 6'd1;
      end
    end
  end

  // share the single port
  assign enable = store_write || load_read;
  assign address = store_write ? write_address : read_address;

  cfr_delay_ram u_ram_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (store_write),
    .address    (address),
    .write_data (store_vector[255:0]),
    .read_data  (load_vector[255:0])
  );

  cfr_delay_ram u_ram_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .write      (store_write),
    .address    (address),
    .write_data (store_vector[511:256]),
    .read_data  (load_vector[511:256])
  );

endmodule
