// Coefficient loader and matrix store arbiter
module cfr_loader (
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            scan_en,
  input  logic [15:0]                     threshold,
  input  logic [15:0]                     bound,
  input  logic [7:0][15:0]                filter,
  input  logic                            load_request,
  input  logic                            apply_request,
  input  logic                            store_request,
  input  logic [3:0]                      request_store_set,
  input  logic [1:0]                      request_set,
  input  logic                            store_write,
  input  logic [7:0]                      store_address,
  input  logic [2:0]                      store_word,
  output logic                            load_start,
  output logic                            apply_start,
  output logic                            store_done,
  output logic [63:0]                     store_rdata,
  input  logic [cfr_pkg::MATRIX_SETS-1:0] set_in_flight,
  output logic [cfr_pkg::MATRIX_SETS-1:0] loaded,
  output logic                            load_busy,
  output logic                            load_finish,
  output logic [1:0]                      load_set,
  output logic [4:0]                      ram_enable,
  output logic                            ram_write,
  output logic [7:0]                      ram_address,
  input  logic [319:0]                    ram_read_word,
  output logic [15:0]                     ld_valid,
  output logic [15:0][6:0]                ld_addr,
  output logic [15:0][19:0]               ld_data
);

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_SETTLE,
    LOAD_WAIT,
    LOAD_COPY
  } load_phase_t;

  load_phase_t       load_phase;
  logic [3:0]        load_store_set;
  logic [4:0]        read_step;
  logic              read_issue;
  logic [4:0]        read_issue_step;
  logic              read_valid;
  logic [4:0]        read_valid_step;
  logic              host_read_issue;
  logic              host_read_valid;
  logic              copy_busy;
  logic              apply_active;
  logic [3:0]        apply_step;
  logic [15:0]       copy_threshold;
  logic [15:0]       copy_bound;
  logic [7:0][15:0]  copy_filter;
  logic              copy_clk;
  logic [3:0]        in_flight_by_tag;
  logic              copy_start;
  logic              host_blocked;
  logic              host_grant;
  logic              copy_grant;
  logic [3:0]        diagonal;
  logic              row_pass;
  logic [6:0]        apply_address;
  logic [15:0]       apply_value;
  logic [15:0][19:0] rotated;
  logic [4:0][63:0]  read_words;
  logic              ld_clk;
  logic              rdata_clk;

  // accept commands
  assign in_flight_by_tag = 4'(set_in_flight);
  assign copy_busy = (load_phase != LOAD_IDLE) | read_issue | read_valid;
  assign load_busy = copy_busy | apply_active;
  assign load_start = load_request & !copy_busy;
  assign apply_start = apply_request & !apply_active & (load_phase != LOAD_COPY) & !read_issue;
  assign copy_start = (load_phase == LOAD_WAIT) & !in_flight_by_tag[load_set] & !apply_active & !apply_start;
  assign load_finish = read_valid & (read_valid_step == 5'd31);

  // Hold a host write into the store set being copied until the copy's last read, so that every
  // tile takes its row and its column from the same matrix. Every other host access goes first and
  // the copy slips by one cycle. The store's input registers delay every access by one cycle, in order.
  assign host_blocked = store_write & (load_phase == LOAD_COPY) & (store_address[7:4] == load_store_set);
  assign host_grant = store_request & !host_blocked & !host_read_issue & !host_read_valid;
  assign copy_grant = (load_phase == LOAD_COPY) & !host_grant;
  assign store_done = store_request & ((host_grant & store_write) | host_read_valid);

  // drive the store
  always_comb begin
    ram_enable = {5{copy_grant}};
    ram_address = {load_store_set, read_step[3:0]};
    if (host_grant) begin
      ram_enable = 5'b00001 << store_word;
      ram_address = store_address;
    end
  end

  assign ram_write = host_grant & store_write;

  // sequence loads and applies
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      load_phase <= LOAD_IDLE;
      load_store_set <= '0;
      load_set <= '0;
      read_step <= '0;
      read_issue <= 1'b0;
      read_issue_step <= '0;
      read_valid <= 1'b0;
      read_valid_step <= '0;
      host_read_issue <= 1'b0;
      host_read_valid <= 1'b0;
      apply_active <= 1'b1;
      apply_step <= '0;
      loaded <= '0;
    end else begin
      case (load_phase)
        LOAD_IDLE: begin
          if (load_start)
            load_phase <= LOAD_SETTLE;
        end
        LOAD_SETTLE: begin
          load_phase <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          if (copy_start)
            load_phase <= LOAD_COPY;
        end
        LOAD_COPY: begin
          if (copy_grant && read_step == 5'd31)
            load_phase <= LOAD_IDLE;
        end
        default: begin
          load_phase <= LOAD_IDLE;
        end
      endcase

      if (load_start) begin
        load_store_set <= request_store_set;
        load_set <= request_set;
      end

      if (copy_grant)
        read_step <= read_step + 5'd1;

      read_issue <= copy_grant;
      read_issue_step <= read_step;
      read_valid <= read_issue;
      read_valid_step <= read_issue_step;
      host_read_issue <= host_grant & !store_write;
      host_read_valid <= host_read_issue;

      if (apply_start)
        apply_active <= 1'b1;
      else if (apply_active && apply_step == 4'd9)
        apply_active <= 1'b0;

      if (apply_active)
        apply_step <= (apply_step == 4'd9) ? 4'd0 : apply_step + 4'd1;

      for (int r = 0; r < cfr_pkg::MATRIX_SETS; r++) begin
        if (load_start && request_set == 2'(r))
          loaded[r] <= 1'b0;
        else if (load_finish && load_set == 2'(r))
          loaded[r] <= 1'b1;
      end
    end
  end

  // take the ten values in one cycle
  // The copy reads them from here, so an AXI4-Lite reset during the copy cannot leave a mix of
  // old and reset values in the tiles. The rewrite after a compute reset copies the values of the
  // reset's last cycle.
  cfr_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (apply_start | !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_threshold <= threshold;
    copy_bound <= bound;
    copy_filter <= filter;
  end

  // pick the apply entry
  always_comb begin
    case (apply_step)
      4'd0: begin
        apply_address = 7'(cfr_pkg::LD_THRESHOLD);
        apply_value = copy_threshold;
      end
      4'd1: begin
        apply_address = 7'(cfr_pkg::LD_BOUND);
        apply_value = copy_bound;
      end
      default: begin
        apply_address = 7'(cfr_pkg::LD_FILTER) + 7'(apply_step) - 7'd2;
        apply_value = copy_filter[3'(apply_step - 4'd2)];
      end
    endcase
  end

  // Rotate the second pass only. Diagonal j then puts W[t][(t - j) mod 16] on tile t.
  assign diagonal = read_valid_step[3:0];
  assign row_pass = read_valid_step[4];

  cfr_rotator u_rotator (
    .lanes   (ram_read_word),
    .amount  (row_pass ? diagonal : 4'd0),
    .rotated (rotated)
  );

  // drive the tile load buses
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      ld_valid <= '0;
    else
      ld_valid <= {16{apply_active | read_valid}};
  end

  // Leave the address and data without reset, as every tile ignores them while ld_valid is low.
  cfr_clock_gate u_ld_gate (
    .clk       (clk),
    .enable    (apply_active | read_valid),
    .scan_en   (scan_en),
    .gated_clk (ld_clk)
  );

  always_ff @(posedge ld_clk) begin
    if (apply_active) begin
      for (int t = 0; t < 16; t++) begin
        ld_addr[t] <= apply_address;
        ld_data[t] <= {4'd0, apply_value};
      end
    end else begin
      for (int t = 0; t < 16; t++) begin
        ld_addr[t] <= {load_set, !row_pass, row_pass ? 4'(t) - diagonal : 4'(t) + diagonal};
        ld_data[t] <= rotated[t];
      end
    end
  end

  // keep the word of a host read
  assign read_words = ram_read_word;

  cfr_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (!rst_sync_n || host_read_valid),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_sync_n)
      store_rdata <= '0;
    else
      store_rdata <= read_words[store_word];
  end

endmodule
