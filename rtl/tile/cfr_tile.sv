// Hoatzin-CFR tile
module cfr_tile
  import cfr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          tile_id,

  input  logic                bc_x_valid,
  input  logic [31:0]         bc_x_data,
  input  logic [SET_BITS-1:0] bc_x_set,
  input  logic                bc_x_burst,
  input  logic                bc_e1_valid,
  input  logic [31:0]         bc_e1_data,
  input  logic                bc_y1_valid,
  input  logic [31:0]         bc_y1_data,
  input  logic                bc_e2_valid,
  input  logic [31:0]         bc_e2_data,

  output logic [31:0]         ga_e1_data,
  output logic [31:0]         ga_y1_data,
  output logic [31:0]         ga_e2_data,
  output logic [31:0]         ga_corr_data,

  input  logic                ld_valid,
  input  logic [6:0]          ld_addr,
  input  logic [19:0]         ld_data,

  input  logic                scan_en,
  input  logic                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]          scan_out
);

  logic                      rst_n_q;
  logic                      reset_n;
  logic [3:0]                bus_valid_q;
  logic [31:0]               x_data_q;
  logic [SET_BITS-1:0]       x_set_q;
  logic                      x_burst_q;
  logic [31:0]               e1_data_q;
  logic [31:0]               y1_data_q;
  logic [31:0]               e2_data_q;
  logic                      ld_valid_q;
  logic [6:0]                ld_addr_q;
  logic [19:0]               ld_data_q;
  logic [19:0]               port0_weight;
  logic [19:0]               port1_weight;
  logic [19:0]               port2_weight;
  logic [19:0]               port3_weight;
  logic [3:0]                mac_first;
  logic [3:0]                mac_last;
  logic [3:0]                mac_valid;
  logic [3:0][31:0]          mac_data;
  logic [3:0][SET_BITS-1:0]  read_set;
  logic                      clip_valid;
  logic                      clip_bound;
  logic [1:0]                clip_tag;
  logic [31:0]               clip_data;
  logic [15:0]               threshold;
  logic [15:0]               bound;
  logic                      clip_out_valid;
  logic [1:0]                clip_out_tag;
  logic [31:0]               clip_out_data;
  logic [7:0][15:0]          filter_coef;
  logic                      filter_valid;
  logic [31:0]               filter_corr;
  logic                      filter_burst;
  logic                      filter_out_valid;
  logic [31:0]               filter_out_data;

  // Register the reset port
  // Take the port directly in test mode to let scan patterns control the reset.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : rst_n_q;

  // Register the bus and load ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid_q <= '0;
      ld_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= {bc_e2_valid, bc_y1_valid, bc_e1_valid, bc_x_valid};
      ld_valid_q <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_data_q <= bc_x_data;
    x_set_q <= bc_x_set;
    x_burst_q <= bc_x_burst;
    e1_data_q <= bc_e1_data;
    y1_data_q <= bc_y1_data;
    e2_data_q <= bc_e2_data;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
  end

  // Read the coefficients
  cfr_coef_regfile u_regfile (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (ld_valid_q),
    .write_addr  (ld_addr_q),
    .write_data  (ld_data_q),
    .read_valid  (bus_valid_q),
    .read_set    (read_set),
    .port0_data  (port0_weight),
    .port1_data  (port1_weight),
    .port2_data  (port2_weight),
    .port3_data  (port3_weight)
  );

  // Multiply and accumulate the four phases
  cfr_cmac #(
    .CONJUGATE (1'b0)
  ) u_cmac0 (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (bus_valid_q[0]),
    .in_first  (mac_first[0]),
    .in_last   (mac_last[0]),
    .in_sample (x_data_q),
    .in_weight (port0_weight),
    .out_valid (mac_valid[0]),
    .out_data  (mac_data[0])
  );

  cfr_cmac #(
    .CONJUGATE (1'b1)
  ) u_cmac1 (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (bus_valid_q[1]),
    .in_first  (mac_first[1]),
    .in_last   (mac_last[1]),
    .in_sample (e1_data_q),
    .in_weight (port1_weight),
    .out_valid (mac_valid[1]),
    .out_data  (mac_data[1])
  );

  cfr_cmac #(
    .CONJUGATE (1'b0)
  ) u_cmac2 (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (bus_valid_q[2]),
    .in_first  (mac_first[2]),
    .in_last   (mac_last[2]),
    .in_sample (y1_data_q),
    .in_weight (port2_weight),
    .out_valid (mac_valid[2]),
    .out_data  (mac_data[2])
  );

  cfr_cmac #(
    .CONJUGATE (1'b1)
  ) u_cmac3 (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (bus_valid_q[3]),
    .in_first  (mac_first[3]),
    .in_last   (mac_last[3]),
    .in_sample (e2_data_q),
    .in_weight (port3_weight),
    .out_valid (mac_valid[3]),
    .out_data  (mac_data[3])
  );

  // Sequence the phases
  cfr_tile_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .tile_id          (tile_id),
    .bus_valid        (bus_valid_q),
    .x_data           (x_data_q),
    .x_set            (x_set_q),
    .x_burst          (x_burst_q),
    .mac_first        (mac_first),
    .mac_last         (mac_last),
    .mac_valid        (mac_valid),
    .mac_data         (mac_data),
    .read_set         (read_set),
    .ld_valid         (ld_valid_q),
    .ld_addr          (ld_addr_q),
    .ld_data          (ld_data_q[15:0]),
    .clip_valid       (clip_valid),
    .clip_bound       (clip_bound),
    .clip_tag         (clip_tag),
    .clip_data        (clip_data),
    .threshold        (threshold),
    .bound            (bound),
    .clip_out_valid   (clip_out_valid),
    .clip_out_tag     (clip_out_tag),
    .clip_out_data    (clip_out_data),
    .filter_coef      (filter_coef),
    .filter_valid     (filter_valid),
    .filter_corr      (filter_corr),
    .filter_burst     (filter_burst),
    .filter_out_valid (filter_out_valid),
    .filter_out_data  (filter_out_data),
    .ga_e1_data       (ga_e1_data),
    .ga_y1_data       (ga_y1_data),
    .ga_e2_data       (ga_e2_data),
    .ga_corr_data     (ga_corr_data)
  );

  // Clip and bound
  cfr_clip_unit u_clip (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (clip_valid),
    .in_bound  (clip_bound),
    .in_tag    (clip_tag),
    .in_data   (clip_data),
    .threshold (threshold),
    .bound     (bound),
    .out_valid (clip_out_valid),
    .out_tag   (clip_out_tag),
    .out_data  (clip_out_data)
  );

  // Filter the correction
  cfr_filter u_filter (
    .clk       (clk),
    .rst_n     (reset_n),
    .coef      (filter_coef),
    .in_valid  (filter_valid),
    .in_corr   (filter_corr),
    .in_burst  (filter_burst),
    .out_valid (filter_out_valid),
    .out_data  (filter_out_data)
  );

  assign scan_out = '0;

endmodule
