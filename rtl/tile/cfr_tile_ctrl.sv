// Tile sequencer
module cfr_tile_ctrl
  import cfr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               tile_id,

  input  logic [3:0]               bus_valid,
  input  logic [31:0]              x_data,
  input  logic [SET_BITS-1:0]      x_set,
  input  logic                     x_burst,

  output logic [3:0]               mac_first,
  output logic [3:0]               mac_last,
  input  logic [3:0]               mac_valid,
  input  logic [3:0][31:0]         mac_data,

  output logic [3:0][SET_BITS-1:0] read_set,

  input  logic                     ld_valid,
  input  logic [6:0]               ld_addr,
  input  logic [15:0]              ld_data,

  output logic                     clip_valid,
  output logic                     clip_bound,
  output logic [1:0]               clip_tag,
  output logic [31:0]              clip_data,
  output logic [15:0]              threshold,
  output logic [15:0]              bound,
  input  logic                     clip_out_valid,
  input  logic [1:0]               clip_out_tag,
  input  logic [31:0]              clip_out_data,

  output logic [7:0][15:0]         filter_coef,
  output logic                     filter_valid,
  output logic [31:0]              filter_corr,
  output logic                     filter_burst,
  input  logic                     filter_out_valid,
  input  logic [31:0]              filter_out_data,

  output logic [31:0]              ga_e1_data,
  output logic [31:0]              ga_y1_data,
  output logic [31:0]              ga_e2_data,
  output logic [31:0]              ga_corr_data
);

  localparam logic [1:0] TAG_E1 = 2'd0;
  localparam logic [1:0] TAG_Y1 = 2'd1;
  localparam logic [1:0] TAG_E2 = 2'd2;
  localparam logic [1:0] TAG_Y2 = 2'd3;

  logic [3:0][3:0]           count_q;
  logic [3:1]                group_end;
  logic                      capture;
  logic [15:0]               threshold_q;
  logic [15:0]               bound_q;
  logic [7:0][15:0]          filter_coef_q;
  logic [31:0]               subtract_sample;
  logic [31:0]               correct_sample;
  logic                      correct_burst;
  logic [31:0]               y1_sample;
  logic [3:0]                clip_request;
  logic                      first_diff_valid_q;
  logic [31:0]               first_diff_q;
  logic                      second_diff_valid_q;
  logic [31:0]               second_diff_q;
  logic [3:0]                result_ready;
  logic                      corr_valid_q;
  logic [31:0]               corr_q;
  logic                      corr_burst_q;
  logic [31:0]               ga_e1_q;
  logic [31:0]               ga_y1_q;
  logic [31:0]               ga_e2_q;
  logic [31:0]               ga_corr_q;

  // Subtract I and Q separately, clamping each to 16 bits
  function automatic logic [31:0] subtract_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] result;
    for (int h = 0; h < 2; h++) begin
      logic [16:0] diff;
      diff = {a[16*h+15], a[16*h +: 16]} - {b[16*h+15], b[16*h +: 16]};
      if (diff[16] != diff[15]) begin
        result[16*h +: 16] = diff[16] ? 16'h8000 : 16'h7fff;
      end else begin
        result[16*h +: 16] = diff[15:0];
      end
    end
    return result;
  endfunction

  // Count the elements of every bus group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (bus_valid[p]) begin
          count_q[p] <= count_q[p] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      mac_first[p] = count_q[p] == 4'd0;
      mac_last[p] = count_q[p] == 4'd15;
    end
    for (int p = 1; p < 4; p++) begin
      group_end[p] = bus_valid[p] && count_q[p] == 4'd15;
    end
  end

  assign capture = bus_valid[0] && count_q[0] == tile_id;

  // Decode thresholds and filter coefficients
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q <= '0;
      bound_q <= '0;
      filter_coef_q <= '0;
    end else if (ld_valid) begin
      if (ld_addr == 7'(LD_THRESHOLD)) begin
        threshold_q <= ld_data;
      end
      if (ld_addr == 7'(LD_BOUND)) begin
        bound_q <= ld_data;
      end
      for (int k = 0; k < 8; k++) begin
        if (ld_addr == 7'(LD_FILTER + k)) begin
          filter_coef_q[k] <= ld_data;
        end
      end
    end
  end

  assign threshold = threshold_q;
  assign bound = bound_q;
  assign filter_coef = filter_coef_q;

  // Keep x(t), its set tag and burst bit, and y1(t)
  cfr_sample_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .capture_valid    (capture),
    .capture_sample   (x_data),
    .capture_set      (x_set),
    .capture_burst    (x_burst),
    .tag_advance      (group_end[3:1]),
    .tag_set          (read_set[3:1]),
    .subtract_advance (mac_valid[1]),
    .subtract_sample  (subtract_sample),
    .correct_advance  (result_ready[TAG_Y2]),
    .correct_sample   (correct_sample),
    .correct_burst    (correct_burst),
    .y1_valid         (result_ready[TAG_Y1]),
    .y1_data          (clip_out_data),
    .y1_advance       (mac_valid[3]),
    .y1_sample        (y1_sample)
  );

  assign read_set[0] = x_set;

  // Subtract the back projections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_diff_valid_q <= 1'b0;
      second_diff_valid_q <= 1'b0;
    end else begin
      first_diff_valid_q <= mac_valid[1];
      second_diff_valid_q <= mac_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    first_diff_q <= subtract_saturate(subtract_sample, mac_data[1]);
    second_diff_q <= subtract_saturate(y1_sample, mac_data[3]);
  end

  // Share the clip unit between the four operations
  assign clip_request = {second_diff_valid_q, mac_valid[2], first_diff_valid_q, mac_valid[0]};
  assign clip_valid = |clip_request;
  assign clip_bound = clip_request[TAG_Y1] || clip_request[TAG_Y2];
  assign clip_tag = {clip_request[TAG_E2] || clip_request[TAG_Y2], clip_request[TAG_Y1] || clip_request[TAG_Y2]};
  assign clip_data = ({32{clip_request[TAG_E1]}} & mac_data[0])
                   | ({32{clip_request[TAG_Y1]}} & first_diff_q)
                   | ({32{clip_request[TAG_E2]}} & mac_data[2])
                   | ({32{clip_request[TAG_Y2]}} & second_diff_q);

  // Check that no two operations meet at the clip unit, from the first reset on
  // A gate-level run starts its registers at 0, 1 or random values, so the
  // check waits until this unit has been held in reset once.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((clip_request & (clip_request - 4'd1)) == 4'd0)
      else $error("clip unit requested by more than one operation: %b", clip_request);
    end
  end
`endif

  // Route the clip results
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      result_ready[k] = clip_out_valid && clip_out_tag == 2'(k);
    end
  end

  // Form the correction from the second bound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid_q <= 1'b0;
    end else begin
      corr_valid_q <= result_ready[TAG_Y2];
    end
  end

  always_ff @(posedge clk) begin
    corr_q <= subtract_saturate(correct_sample, clip_out_data);
    corr_burst_q <= correct_burst;
  end

  assign filter_valid = corr_valid_q;
  assign filter_corr = corr_q;
  assign filter_burst = corr_burst_q;

  // Hold the gathered values for a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ga_e1_q <= '0;
      ga_y1_q <= '0;
      ga_e2_q <= '0;
      ga_corr_q <= '0;
    end else begin
      if (result_ready[TAG_E1]) begin
        ga_e1_q <= clip_out_data;
      end
      if (result_ready[TAG_Y1]) begin
        ga_y1_q <= clip_out_data;
      end
      if (result_ready[TAG_E2]) begin
        ga_e2_q <= clip_out_data;
      end
      if (filter_out_valid) begin
        ga_corr_q <= filter_out_data;
      end
    end
  end

  assign ga_e1_data = ga_e1_q;
  assign ga_y1_data = ga_y1_q;
  assign ga_e2_data = ga_e2_q;
  assign ga_corr_data = ga_corr_q;

endmodule
