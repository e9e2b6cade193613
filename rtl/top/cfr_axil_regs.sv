// AXI4-Lite slave and registers
module cfr_axil_regs (
  input  logic             axil_clk,
  input  logic             axil_rst_sync_n,
  input  logic             scan_en,
  input  logic [15:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [15:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  input  logic             compute_rst_sync_n,
  input  logic [31:0]      status,
  input  logic [15:0]      overflow_count,
  input  logic [15:0]      framing_count,
  input  logic [63:0]      store_rdata,
  output logic [15:0]      threshold,
  output logic [15:0]      bound,
  output logic [7:0][15:0] filter,
  output logic [7:0]       store_address,
  output logic [2:0]       store_word,
  output logic [63:0]      store_wdata,
  output logic             command_clear,
  output logic             command_load,
  output logic             command_arm,
  output logic             command_apply,
  output logic             command_store,
  output logic [3:0]       command_bits,
  output logic [1:0]       command_set,
  output logic             command_issue,
  input  logic             command_taken,
  input  logic             link_up
);

  // map registers by word address
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_STATUS = 14'h001;
  localparam logic [13:0] ADDR_LOAD = 14'h004;
  localparam logic [13:0] ADDR_ARM = 14'h005;
  localparam logic [13:0] ADDR_APPLY = 14'h006;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h008;
  localparam logic [13:0] ADDR_BOUND = 14'h009;
  localparam logic [13:0] ADDR_FILTER = 14'h010;
  localparam logic [13:0] ADDR_OVERFLOW_COUNT = 14'h018;
  localparam logic [13:0] ADDR_FRAMING_COUNT = 14'h019;
  localparam logic [13:0] ADDR_STORE_ADDR = 14'h020;
  localparam logic [13:0] ADDR_STORE_WDATA0 = 14'h021;
  localparam logic [13:0] ADDR_STORE_WDATA1 = 14'h022;
  localparam logic [13:0] ADDR_STORE_CMD = 14'h023;
  localparam logic [13:0] ADDR_STORE_RDATA0 = 14'h024;
  localparam logic [13:0] ADDR_STORE_RDATA1 = 14'h025;

  localparam logic [31:0] ID_VALUE = 32'h43465201;

  // order threshold, bound, then the eight filters
  wire logic [9:0][15:0] CONFIG_RESET = {{8{16'h0000}}, 16'hFFFF, 16'hFFFF};

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_WRITE,
    SLAVE_READ,
    SLAVE_ISSUE,
    SLAVE_WAIT,
    SLAVE_WRITE_RESPONSE,
    SLAVE_READ_RESPONSE
  } slave_state_t;

  slave_state_t     state;
  logic             response_error;
  logic             write_fire;
  logic             read_fire;
  logic [13:0]      write_word;
  logic [13:0]      read_word;
  logic [9:0]       config_hit;
  logic [9:0][15:0] config_value;
  logic             store_address_hit;
  logic             store_wdata0_hit;
  logic             store_wdata1_hit;
  logic             write_command;
  logic             write_read_only;
  logic             write_mapped;
  logic             argument_error;
  logic [31:0]      read_value;
  logic             read_mapped;
  logic             rdata_clk;
  logic             unused_byte_offset;

  // drive the handshakes
  assign s_axil_awready = axil_rst_sync_n & (state == SLAVE_WRITE);
  assign s_axil_wready = axil_rst_sync_n & (state == SLAVE_WRITE);
  assign s_axil_arready = axil_rst_sync_n & (state == SLAVE_READ);
  assign s_axil_bvalid = axil_rst_sync_n & (state == SLAVE_WRITE_RESPONSE);
  assign s_axil_rvalid = axil_rst_sync_n & (state == SLAVE_READ_RESPONSE);
  assign s_axil_bresp = {response_error, 1'b0};
  assign s_axil_rresp = {response_error, 1'b0};

  assign write_fire = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read_fire = s_axil_arready & s_axil_arvalid;

  // Ignore the byte offset, as wstrb selects the bytes.
  assign unused_byte_offset = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // decode the write address
  assign write_word = s_axil_awaddr[15:2];

  always_comb begin
    config_hit[0] = write_word == ADDR_THRESHOLD;
    config_hit[1] = write_word == ADDR_BOUND;
    for (int k = 0; k < 8; k++) begin
      config_hit[2+k] = write_word == ADDR_FILTER + 14'(k);
    end
  end

  assign store_address_hit = write_word == ADDR_STORE_ADDR;
  assign store_wdata0_hit = write_word == ADDR_STORE_WDATA0;
  assign store_wdata1_hit = write_word == ADDR_STORE_WDATA1;

  assign write_command = (write_word == ADDR_STATUS) | (write_word == ADDR_LOAD) | (write_word == ADDR_ARM)
                       | (write_word == ADDR_APPLY) | (write_word == ADDR_STORE_CMD);

  assign write_read_only = (write_word == ADDR_ID) | (write_word == ADDR_OVERFLOW_COUNT)
                         | (write_word == ADDR_FRAMING_COUNT) | (write_word == ADDR_STORE_RDATA0)
                         | (write_word == ADDR_STORE_RDATA1);

  assign write_mapped = (|config_hit) | store_address_hit | store_wdata0_hit | store_wdata1_hit
                      | write_command | write_read_only;

  // reject a set or word index that does not exist
  assign argument_error = ((write_word == ADDR_LOAD) && 32'(s_axil_wdata[9:8]) >= cfr_pkg::MATRIX_SETS)
                        | ((write_word == ADDR_ARM) && 32'(s_axil_wdata[1:0]) >= cfr_pkg::MATRIX_SETS)
                        | ((write_word == ADDR_STORE_CMD) && store_word > 3'd4);

  // sequence each transaction
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      state <= SLAVE_IDLE;
      response_error <= 1'b0;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid)
            state <= SLAVE_WRITE;
          else if (s_axil_arvalid)
            state <= SLAVE_READ;
        end
        SLAVE_WRITE: begin
          if (write_fire) begin
            response_error <= !write_mapped || argument_error || (write_command && !compute_rst_sync_n);
            if (write_command && !argument_error && compute_rst_sync_n)
              state <= SLAVE_ISSUE;
            else
              state <= SLAVE_WRITE_RESPONSE;
          end
        end
        SLAVE_READ: begin
          if (read_fire) begin
            response_error <= !read_mapped;
            state <= SLAVE_READ_RESPONSE;
          end
        end
        SLAVE_ISSUE: begin
          if (!compute_rst_sync_n) begin
            response_error <= 1'b1;
            state <= SLAVE_WRITE_RESPONSE;
          end else if (link_up) begin
            state <= SLAVE_WAIT;
          end
        end
        SLAVE_WAIT: begin
          if (!compute_rst_sync_n) begin
            response_error <= 1'b1;
            state <= SLAVE_WRITE_RESPONSE;
          end else if (command_taken) begin
            state <= SLAVE_WRITE_RESPONSE;
          end
        end
        SLAVE_WRITE_RESPONSE: begin
          if (s_axil_bready)
            state <= SLAVE_IDLE;
        end
        SLAVE_READ_RESPONSE: begin
          if (s_axil_rready)
            state <= SLAVE_IDLE;
        end
        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  // Hold off a command while the crossing still clears after a compute reset.
  assign command_issue = (state == SLAVE_ISSUE) & compute_rst_sync_n & link_up;

  // hold the command and its arguments until the response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      command_clear <= 1'b0;
      command_load <= 1'b0;
      command_arm <= 1'b0;
      command_apply <= 1'b0;
      command_store <= 1'b0;
      command_bits <= '0;
      command_set <= '0;
    end else if (write_fire) begin
      command_clear <= write_word == ADDR_STATUS;
      command_load <= write_word == ADDR_LOAD;
      command_arm <= write_word == ADDR_ARM;
      command_apply <= write_word == ADDR_APPLY;
      command_store <= write_word == ADDR_STORE_CMD;
      command_bits <= s_axil_wdata[3:0];
      command_set <= (write_word == ADDR_LOAD) ? s_axil_wdata[9:8] : s_axil_wdata[1:0];
    end
  end

  // gate the configuration registers per byte lane
  for (genvar i = 0; i < 10; i++) begin : gen_config
    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
      logic       lane_clk;
      logic [7:0] lane_value;

      cfr_clock_gate u_gate (
        .clk       (axil_clk),
        .enable    (!axil_rst_sync_n || (write_fire && config_hit[i] && s_axil_wstrb[lane])),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!axil_rst_sync_n)
          lane_value <= CONFIG_RESET[i][8*lane +: 8];
        else
          lane_value <= s_axil_wdata[8*lane +: 8];
      end

      assign config_value[i][8*lane +: 8] = lane_value;
    end
  end

  assign threshold = config_value[0];
  assign bound = config_value[1];

  for (genvar k = 0; k < 8; k++) begin : gen_filter
    assign filter[k] = config_value[2+k];
  end

  // gate the store address per byte lane
  logic store_address_clk;
  logic store_word_clk;

  cfr_clock_gate u_store_address_gate (
    .clk       (axil_clk),
    .enable    (!axil_rst_sync_n || (write_fire && store_address_hit && s_axil_wstrb[0])),
    .scan_en   (scan_en),
    .gated_clk (store_address_clk)
  );

  cfr_clock_gate u_store_word_gate (
    .clk       (axil_clk),
    .enable    (!axil_rst_sync_n || (write_fire && store_address_hit && s_axil_wstrb[1])),
    .scan_en   (scan_en),
    .gated_clk (store_word_clk)
  );

  always_ff @(posedge store_address_clk) begin
    if (!axil_rst_sync_n)
      store_address <= '0;
    else
      store_address <= s_axil_wdata[7:0];
  end

  always_ff @(posedge store_word_clk) begin
    if (!axil_rst_sync_n)
      store_word <= '0;
    else
      store_word <= s_axil_wdata[10:8];
  end

  // gate the store write data per byte lane
  for (genvar lane = 0; lane < 8; lane++) begin : gen_wdata
    logic       lane_clk;
    logic       lane_hit;
    logic [7:0] lane_value;

    assign lane_hit = (lane < 4) ? store_wdata0_hit : store_wdata1_hit;

    cfr_clock_gate u_gate (
      .clk       (axil_clk),
      .enable    (!axil_rst_sync_n || (write_fire && lane_hit && s_axil_wstrb[lane % 4])),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!axil_rst_sync_n)
        lane_value <= '0;
      else
        lane_value <= s_axil_wdata[8*(lane % 4) +: 8];
    end

    assign store_wdata[8*lane +: 8] = lane_value;
  end

  // Status, counters and read data come straight from compute-domain flops. The two clocks are
  // timed as synchronous, so no synchronizer is needed.
  assign read_word = s_axil_araddr[15:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_word[13:3] == ADDR_FILTER[13:3]) begin
      read_value = {16'h0000, filter[read_word[2:0]]};
    end else begin
      case (read_word)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = status;
        ADDR_LOAD: read_value = '0;
        ADDR_ARM: read_value = '0;
        ADDR_APPLY: read_value = '0;
        ADDR_THRESHOLD: read_value = {16'h0000, threshold};
        ADDR_BOUND: read_value = {16'h0000, bound};
        ADDR_OVERFLOW_COUNT: read_value = {16'h0000, overflow_count};
        ADDR_FRAMING_COUNT: read_value = {16'h0000, framing_count};
        ADDR_STORE_ADDR: read_value = {21'd0, store_word, store_address};
        ADDR_STORE_WDATA0: read_value = store_wdata[31:0];
        ADDR_STORE_WDATA1: read_value = store_wdata[63:32];
        ADDR_STORE_CMD: read_value = '0;
        ADDR_STORE_RDATA0: read_value = store_rdata[31:0];
        ADDR_STORE_RDATA1: read_value = store_rdata[63:32];
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // hold the read data until it is taken
  cfr_clock_gate u_rdata_gate (
    .clk       (axil_clk),
    .enable    (!axil_rst_sync_n || read_fire),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!axil_rst_sync_n)
      s_axil_rdata <= '0;
    else
      s_axil_rdata <= read_value;
  end

endmodule
