// Hoatzin-CFR top
module cfr_top
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        slot_strobe,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  // The AXI4-Lite chain input stays open until the flow stitches that domain's flops.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  logic                         rst_sync_n;
  logic                         axil_rst_sync_n;

  logic [SET_BITS-1:0]          tag_set;
  logic                         stream_open;
  logic [MATRIX_SETS-1:0]       set_in_flight;
  logic                         framing_event;
  logic                         overflow_event;
  logic [15:0]                  host_ld_valid;
  logic [15:0][6:0]             host_ld_addr;
  logic [15:0][19:0]            host_ld_data;

  logic [3:0]                   tile_rst_n;
  logic [3:0]                   bc_x_valid;
  logic [3:0][31:0]             bc_x_data;
  logic [3:0][SET_BITS-1:0]     bc_x_set;
  logic [3:0]                   bc_x_burst;
  logic [3:0]                   bc_e1_valid;
  logic [3:0][31:0]             bc_e1_data;
  logic [3:0]                   bc_y1_valid;
  logic [3:0][31:0]             bc_y1_data;
  logic [3:0]                   bc_e2_valid;
  logic [3:0][31:0]             bc_e2_data;
  logic [15:0][31:0]            ga_e1_data;
  logic [15:0][31:0]            ga_y1_data;
  logic [15:0][31:0]            ga_e2_data;
  logic [15:0][31:0]            ga_corr_data;
  logic [15:0]                  ld_valid;
  logic [15:0][6:0]             ld_addr;
  logic [15:0][19:0]            ld_data;
  logic [15:0]                  chain_middle;

  // synchronize resets
  cfr_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  cfr_reset_sync u_axil_reset_sync (
    .clk         (axil_clk),
    .rst_async_n (axil_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (axil_rst_sync_n)
  );

  // add registers and loader
  cfr_host u_host (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .slot_strobe     (slot_strobe),
    .tag_set         (tag_set),
    .stream_open     (stream_open),
    .set_in_flight   (set_in_flight),
    .framing_event   (framing_event),
    .overflow_event  (overflow_event),
    .ld_valid        (host_ld_valid),
    .ld_addr         (host_ld_addr),
    .ld_data         (host_ld_data)
  );

  // add the stream datapath
  cfr_datapath u_datapath (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .tag_set        (tag_set),
    .stream_open    (stream_open),
    .set_in_flight  (set_in_flight),
    .framing_event  (framing_event),
    .overflow_event (overflow_event),
    .host_ld_valid  (host_ld_valid),
    .host_ld_addr   (host_ld_addr),
    .host_ld_data   (host_ld_data),
    .tile_rst_n     (tile_rst_n),
    .bc_x_valid     (bc_x_valid),
    .bc_x_data      (bc_x_data),
    .bc_x_set       (bc_x_set),
    .bc_x_burst     (bc_x_burst),
    .bc_e1_valid    (bc_e1_valid),
    .bc_e1_data     (bc_e1_data),
    .bc_y1_valid    (bc_y1_valid),
    .bc_y1_data     (bc_y1_data),
    .bc_e2_valid    (bc_e2_valid),
    .bc_e2_data     (bc_e2_data),
    .ga_e1_data     (ga_e1_data),
    .ga_y1_data     (ga_y1_data),
    .ga_e2_data     (ga_e2_data),
    .ga_corr_data   (ga_corr_data),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data)
  );

  // place the tile array
  // Each compute chain k runs through both chains of tile k, and the flow adds the top's own flops later.
  for (genvar k = 0; k < 16; k++) begin : gen_tile
    cfr_tile u_tile (
      .clk          (clk),
      .rst_n        (tile_rst_n[k % 4]),
      .tile_id      (4'(k)),
      .bc_x_valid   (bc_x_valid[k % 4]),
      .bc_x_data    (bc_x_data[k % 4]),
      .bc_x_set     (bc_x_set[k % 4]),
      .bc_x_burst   (bc_x_burst[k % 4]),
      .bc_e1_valid  (bc_e1_valid[k % 4]),
      .bc_e1_data   (bc_e1_data[k % 4]),
      .bc_y1_valid  (bc_y1_valid[k % 4]),
      .bc_y1_data   (bc_y1_data[k % 4]),
      .bc_e2_valid  (bc_e2_valid[k % 4]),
      .bc_e2_data   (bc_e2_data[k % 4]),
      .ga_e1_data   (ga_e1_data[k]),
      .ga_y1_data   (ga_y1_data[k]),
      .ga_e2_data   (ga_e2_data[k]),
      .ga_corr_data (ga_corr_data[k]),
      .ld_valid     (ld_valid[k]),
      .ld_addr      (ld_addr[k]),
      .ld_data      (ld_data[k]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      ({chain_middle[k], scan_in[k]}),
      .scan_out     ({scan_out[k], chain_middle[k]})
    );
  end

  // leave the AXI4-Lite chain open
  assign scan_out[16] = 1'b0;

endmodule
