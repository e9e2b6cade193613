// Stream datapath of the top
module cfr_datapath
  import cfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [63:0]                 s_axis_tdata,
  input  logic                        s_axis_tvalid,
  output logic                        s_axis_tready,
  input  logic                        s_axis_tlast,

  output logic [63:0]                 m_axis_tdata,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic                        m_axis_tlast,

  input  logic [SET_BITS-1:0]         tag_set,
  input  logic                        stream_open,
  output logic [MATRIX_SETS-1:0]      set_in_flight,
  output logic                        framing_event,
  output logic                        overflow_event,

  input  logic [15:0]                 host_ld_valid,
  input  logic [15:0][6:0]            host_ld_addr,
  input  logic [15:0][19:0]           host_ld_data,

  output logic [3:0]                  tile_rst_n,
  output logic [3:0]                  bc_x_valid,
  output logic [3:0][31:0]            bc_x_data,
  output logic [3:0][SET_BITS-1:0]    bc_x_set,
  output logic [3:0]                  bc_x_burst,
  output logic [3:0]                  bc_e1_valid,
  output logic [3:0][31:0]            bc_e1_data,
  output logic [3:0]                  bc_y1_valid,
  output logic [3:0][31:0]            bc_y1_data,
  output logic [3:0]                  bc_e2_valid,
  output logic [3:0][31:0]            bc_e2_data,
  input  logic [15:0][31:0]           ga_e1_data,
  input  logic [15:0][31:0]           ga_y1_data,
  input  logic [15:0][31:0]           ga_e2_data,
  input  logic [15:0][31:0]           ga_corr_data,
  output logic [15:0]                 ld_valid,
  output logic [15:0][6:0]            ld_addr,
  output logic [15:0][19:0]           ld_data
);

  logic [3:0]            phase;
  logic                  launch_real;
  logic                  launch_fill;
  logic [SET_BITS-1:0]   launch_set;
  logic                  launch_burst;
  logic                  store_write;
  logic                  vector_ready;
  logic [SET_BITS-1:0]   ready_set;
  logic                  ready_burst;
  logic                  ready_recent;
  logic                  burst_ended;
  logic [MATRIX_SETS-1:0] pending_sets;

  logic [1:0]            e1_row;
  logic [1:0]            y1_row;
  logic [1:0]            e2_row;
  logic [1:0]            corr_row;
  logic                  e1_turn_valid;
  logic                  y1_turn_valid;
  logic                  e2_turn_valid;
  logic [1:0]            e1_turn_column;
  logic [1:0]            y1_turn_column;
  logic [1:0]            e2_turn_column;
  logic [1:0]            corr_column;
  logic                  read_request;
  logic                  output_due;
  logic                  combine_valid;
  logic [3:0]            combine_index;

  logic                  x_valid;
  logic [31:0]           x_data;
  logic [SET_BITS-1:0]   x_set;
  logic                  x_burst;
  logic                  e1_valid;
  logic [31:0]           e1_data;
  logic                  y1_valid;
  logic [31:0]           y1_data;
  logic                  e2_valid;
  logic [31:0]           e2_data;

  logic [3:0][31:0]      e1_column;
  logic [3:0][31:0]      y1_column;
  logic [3:0][31:0]      e2_column;
  logic [3:0][31:0]      corr_column_data;

  logic [511:0]          launch_vector;
  logic [511:0]          load_vector;

  // take the input stream
  cfr_input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .tag_set       (tag_set),
    .stream_open   (stream_open),
    .phase         (phase),
    .launch_real   (launch_real),
    .launch_fill   (launch_fill),
    .launch_set    (launch_set),
    .launch_burst  (launch_burst),
    .vector_ready  (vector_ready),
    .ready_set     (ready_set),
    .ready_burst   (ready_burst),
    .ready_recent  (ready_recent),
    .burst_ended   (burst_ended),
    .pending_sets  (pending_sets),
    .framing_event (framing_event),
    .bc_x_valid    (x_valid),
    .bc_x_data     (x_data),
    .bc_x_set      (x_set),
    .bc_x_burst    (x_burst),
    .launch_vector (launch_vector)
  );

  // sequence slots
  cfr_slot_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .vector_ready   (vector_ready),
    .ready_set      (ready_set),
    .ready_burst    (ready_burst),
    .ready_recent   (ready_recent),
    .burst_ended    (burst_ended),
    .pending_sets   (pending_sets),
    .phase          (phase),
    .launch_real    (launch_real),
    .launch_fill    (launch_fill),
    .launch_set     (launch_set),
    .launch_burst   (launch_burst),
    .store_write    (store_write),
    .e1_row         (e1_row),
    .y1_row         (y1_row),
    .e2_row         (e2_row),
    .corr_row       (corr_row),
    .e1_turn_valid  (e1_turn_valid),
    .y1_turn_valid  (y1_turn_valid),
    .e2_turn_valid  (e2_turn_valid),
    .e1_turn_column (e1_turn_column),
    .y1_turn_column (y1_turn_column),
    .e2_turn_column (e2_turn_column),
    .corr_column    (corr_column),
    .read_request   (read_request),
    .output_due     (output_due),
    .combine_valid  (combine_valid),
    .combine_index  (combine_index),
    .set_in_flight  (set_in_flight)
  );

  // register buses at column feet
  // Tile k is in column k mod 4 and row k / 4.
  for (genvar c = 0; c < 4; c++) begin : gen_column
    cfr_bus_pipe u_bus_pipe (
      .clk          (clk),
      .rst_n        (rst_n),
      .tile_rst_n   (tile_rst_n[c]),
      .x_valid      (x_valid),
      .x_data       (x_data),
      .x_set        (x_set),
      .x_burst      (x_burst),
      .e1_valid     (e1_valid),
      .e1_data      (e1_data),
      .y1_valid     (y1_valid),
      .y1_data      (y1_data),
      .e2_valid     (e2_valid),
      .e2_data      (e2_data),
      .bc_x_valid   (bc_x_valid[c]),
      .bc_x_data    (bc_x_data[c]),
      .bc_x_set     (bc_x_set[c]),
      .bc_x_burst   (bc_x_burst[c]),
      .bc_e1_valid  (bc_e1_valid[c]),
      .bc_e1_data   (bc_e1_data[c]),
      .bc_y1_valid  (bc_y1_valid[c]),
      .bc_y1_data   (bc_y1_data[c]),
      .bc_e2_valid  (bc_e2_valid[c]),
      .bc_e2_data   (bc_e2_data[c]),
      .e1_row       (e1_row),
      .y1_row       (y1_row),
      .e2_row       (e2_row),
      .corr_row     (corr_row),
      .ga_e1_data   ({ga_e1_data[12 + c], ga_e1_data[8 + c], ga_e1_data[4 + c], ga_e1_data[c]}),
      .ga_y1_data   ({ga_y1_data[12 + c], ga_y1_data[8 + c], ga_y1_data[4 + c], ga_y1_data[c]}),
      .ga_e2_data   ({ga_e2_data[12 + c], ga_e2_data[8 + c], ga_e2_data[4 + c], ga_e2_data[c]}),
      .ga_corr_data ({ga_corr_data[12 + c], ga_corr_data[8 + c], ga_corr_data[4 + c], ga_corr_data[c]}),
      .e1_column    (e1_column[c]),
      .y1_column    (y1_column[c]),
      .e2_column    (e2_column[c]),
      .corr_column  (corr_column_data[c]),
      .ld_valid_in  ({host_ld_valid[12 + c], host_ld_valid[8 + c], host_ld_valid[4 + c], host_ld_valid[c]}),
      .ld_addr_in   ({host_ld_addr[12 + c], host_ld_addr[8 + c], host_ld_addr[4 + c], host_ld_addr[c]}),
      .ld_data_in   ({host_ld_data[12 + c], host_ld_data[8 + c], host_ld_data[4 + c], host_ld_data[c]}),
      .ld_valid     ({ld_valid[12 + c], ld_valid[8 + c], ld_valid[4 + c], ld_valid[c]}),
      .ld_addr      ({ld_addr[12 + c], ld_addr[8 + c], ld_addr[4 + c], ld_addr[c]}),
      .ld_data      ({ld_data[12 + c], ld_data[8 + c], ld_data[4 + c], ld_data[c]})
    );
  end

  // turn gathers into broadcasts
  cfr_turnaround u_turn_e1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gather_valid  (e1_turn_valid),
    .gather_column (e1_turn_column),
    .column_data   (e1_column),
    .bc_valid      (e1_valid),
    .bc_data       (e1_data)
  );

  cfr_turnaround u_turn_y1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gather_valid  (y1_turn_valid),
    .gather_column (y1_turn_column),
    .column_data   (y1_column),
    .bc_valid      (y1_valid),
    .bc_data       (y1_data)
  );

  cfr_turnaround u_turn_e2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .gather_valid  (e2_turn_valid),
    .gather_column (e2_turn_column),
    .column_data   (e2_column),
    .bc_valid      (e2_valid),
    .bc_data       (e2_data)
  );

  // delay input vectors
  cfr_delay_line u_delay_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .store_write  (store_write),
    .store_vector (launch_vector),
    .load_read    (read_request),
    .load_vector  (load_vector)
  );

  // send the output stream
  cfr_output_stage u_output_stage (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .output_due     (output_due),
    .combine_valid  (combine_valid),
    .combine_index  (combine_index),
    .corr_column    (corr_column),
    .corr_data      (corr_column_data),
    .load_vector    (load_vector),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .overflow_event (overflow_event)
  );

endmodule
