// Host side of the top level
module cfr_host (
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            axil_clk,
  input  logic                            axil_rst_sync_n,
  input  logic                            scan_en,
  input  logic [15:0]                     s_axil_awaddr,
  input  logic                            s_axil_awvalid,
  output logic                            s_axil_awready,
  input  logic [31:0]                     s_axil_wdata,
  input  logic [3:0]                      s_axil_wstrb,
  input  logic                            s_axil_wvalid,
  output logic                            s_axil_wready,
  output logic [1:0]                      s_axil_bresp,
  output logic                            s_axil_bvalid,
  input  logic                            s_axil_bready,
  input  logic [15:0]                     s_axil_araddr,
  input  logic                            s_axil_arvalid,
  output logic                            s_axil_arready,
  output logic [31:0]                     s_axil_rdata,
  output logic [1:0]                      s_axil_rresp,
  output logic                            s_axil_rvalid,
  input  logic                            s_axil_rready,
  input  logic                            slot_strobe,
  output logic [1:0]                      tag_set,
  output logic                            stream_open,
  input  logic [cfr_pkg::MATRIX_SETS-1:0] set_in_flight,
  input  logic                            framing_event,
  input  logic                            overflow_event,
  output logic [15:0]                     ld_valid,
  output logic [15:0][6:0]                ld_addr,
  output logic [15:0][19:0]               ld_data
);

  logic [15:0]                     threshold;
  logic [15:0]                     bound;
  logic [7:0][15:0]                filter;
  logic [7:0]                      store_address;
  logic [2:0]                      store_word;
  logic [63:0]                     store_wdata;
  logic [63:0]                     store_rdata;
  logic                            command_clear;
  logic                            command_load;
  logic                            command_arm;
  logic                            command_apply;
  logic                            command_store;
  logic [3:0]                      command_bits;
  logic [1:0]                      command_set;
  logic                            command_issue;
  logic                            command_taken;
  logic                            command_pending;
  logic                            command_done;
  logic                            link_up;
  logic [31:0]                     status;
  logic                            clear_request;
  logic                            arm_request;
  logic                            load_start;
  logic                            apply_start;
  logic                            store_done;
  logic [cfr_pkg::MATRIX_SETS-1:0] loaded;
  logic                            load_busy;
  logic                            load_finish;
  logic [1:0]                      load_set;
  logic [4:0]                      ram_enable;
  logic                            ram_write;
  logic [7:0]                      ram_address;
  logic [319:0]                    ram_read_word;
  logic                            strobe_ignored;
  logic                            armed;
  logic [1:0]                      armed_set;
  logic                            active_valid;
  logic [1:0]                      active_set;
  logic                            overflow_sticky;
  logic                            framing_sticky;
  logic [15:0]                     overflow_count;
  logic [15:0]                     framing_count;

  // decode the registers
  cfr_axil_regs u_axil_regs (
    .axil_clk           (axil_clk),
    .axil_rst_sync_n    (axil_rst_sync_n),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .compute_rst_sync_n (rst_sync_n),
    .status             (status),
    .overflow_count     (overflow_count),
    .framing_count      (framing_count),
    .store_rdata        (store_rdata),
    .threshold          (threshold),
    .bound              (bound),
    .filter             (filter),
    .store_address      (store_address),
    .store_word         (store_word),
    .store_wdata        (store_wdata),
    .command_clear      (command_clear),
    .command_load       (command_load),
    .command_arm        (command_arm),
    .command_apply      (command_apply),
    .command_store      (command_store),
    .command_bits       (command_bits),
    .command_set        (command_set),
    .command_issue      (command_issue),
    .command_taken      (command_taken),
    .link_up            (link_up)
  );

  // cross the commands
  cfr_cmd_cross u_cmd_cross (
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .issue           (command_issue),
    .link_up         (link_up),
    .pending         (command_pending),
    .done            (command_done),
    .taken           (command_taken)
  );

  // Clear and arm take effect at once. The rest finish when the loader takes them.
  assign clear_request = command_pending & command_clear;
  assign arm_request = command_pending & command_arm;
  assign command_done = clear_request | arm_request | load_start | apply_start | store_done;

  // load the tiles from the matrix store
  cfr_loader u_loader (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .threshold         (threshold),
    .bound             (bound),
    .filter            (filter),
    .load_request      (command_pending & command_load),
    .apply_request     (command_pending & command_apply),
    .store_request     (command_pending & command_store),
    .request_store_set (command_bits),
    .request_set       (command_set),
    .store_write       (command_bits[0]),
    .store_address     (store_address),
    .store_word        (store_word),
    .load_start        (load_start),
    .apply_start       (apply_start),
    .store_done        (store_done),
    .store_rdata       (store_rdata),
    .set_in_flight     (set_in_flight),
    .loaded            (loaded),
    .load_busy         (load_busy),
    .load_finish       (load_finish),
    .load_set          (load_set),
    .ram_enable        (ram_enable),
    .ram_write         (ram_write),
    .ram_address       (ram_address),
    .ram_read_word     (ram_read_word),
    .ld_valid          (ld_valid),
    .ld_addr           (ld_addr),
    .ld_data           (ld_data)
  );

  cfr_matrix_store u_matrix_store (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (store_wdata),
    .read_word  (ram_read_word)
  );

  // follow the active set and strobes
  cfr_set_control u_set_control (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .slot_strobe    (slot_strobe),
    .arm            (arm_request),
    .arm_set        (command_set),
    .clear_ignored  (clear_request & command_bits[0]),
    .loaded         (loaded),
    .load_start     (load_start),
    .load_start_set (command_set),
    .load_finish    (load_finish),
    .load_set       (load_set),
    .tag_set        (tag_set),
    .stream_open    (stream_open),
    .strobe_ignored (strobe_ignored),
    .armed          (armed),
    .armed_set      (armed_set),
    .active_valid   (active_valid),
    .active_set     (active_set)
  );

  // count stream errors
  cfr_event_count u_overflow_count (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .event_pulse (overflow_event),
    .clear       (clear_request & command_bits[1]),
    .sticky      (overflow_sticky),
    .count       (overflow_count)
  );

  cfr_event_count u_framing_count (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .event_pulse (framing_event),
    .clear       (clear_request & command_bits[2]),
    .sticky      (framing_sticky),
    .count       (framing_count)
  );

  // assemble the status word
  always_comb begin
    status = '0;
    status[0] = strobe_ignored;
    status[1] = overflow_sticky;
    status[2] = framing_sticky;
    status[3] = load_busy;
    status[4] = stream_open;
    status[5] = !rst_sync_n;
    status[6] = armed;
    status[9:8] = armed_set;
    status[13:12] = active_set;
    status[14] = active_valid;
    status[18:16] = 3'(loaded);
  end

endmodule
