// Correction filter
module cfr_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][15:0] coef,
  input  logic             in_valid,
  input  logic [31:0]      in_corr,
  input  logic             in_burst,
  output logic             out_valid,
  output logic [31:0]      out_data
);

  // Launch sequence, step[s] is high s cycles after in_valid
  logic [9:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      out_valid <= 1'b0;
    end else begin
      step <= {step[8:1], in_valid};
      out_valid <= step[9];
    end
  end

  // Correction history

  // The newest correction is taken at in_valid, and the older fifteen move up only after the
  // last tap pair has read them, in step 6. An entry is flagged filled instead of clearing its
  // data at reset, because an empty entry must act as a zero correction with burst bit 0.
  logic [31:0]       newest_data;
  logic              newest_burst;
  logic              newest_filled;
  logic [14:0][31:0] past_data;
  logic [14:0]       past_burst;
  logic [14:0]       past_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_burst <= 1'b0;
      newest_filled <= 1'b0;
      past_burst <= '0;
      past_filled <= '0;
    end else begin
      if (in_valid) begin
        newest_burst <= in_burst;
        newest_filled <= 1'b1;
      end
      if (step[6]) begin
        past_burst <= {past_burst[13:0], newest_burst};
        past_filled <= {past_filled[13:0], newest_filled};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      newest_data <= in_corr;
    end
    if (step[6]) begin
      past_data <= {past_data[13:0], newest_data};
    end
  end

  // Window of the served burst
  logic [15:0][31:0] history;
  logic [15:0]       burst;
  logic [15:0]       window;
  logic [15:0]       used;
  logic              run;

  assign history = {past_data, newest_data};
  assign burst = {past_burst, newest_burst};

  // Cut the window at the first burst bit change on each side of position 7
  always_comb begin
    window[7] = 1'b1;
    run = 1'b1;
    for (int k = 6; k >= 0; k--) begin
      run = run && (burst[k] == burst[k+1]);
      window[k] = run;
    end
    run = 1'b1;
    for (int k = 8; k < 16; k++) begin
      run = run && (burst[k] == burst[k-1]);
      window[k] = run;
    end
  end

  assign used = window & {past_filled, newest_filled};

  // Tap pair order

  // Pair 7 is formed ahead in every idle cycle, so its product is made in the cycle of
  // in_valid. Pairs 6 down to 0 follow in that cycle and the six after it. The coefficients are
  // read from the cycle before in_valid to six cycles after it and change only between streams.
  logic [7:0] pick;

  always_comb begin
    pick[7] = !in_valid && (step[6:1] == '0);
    pick[6] = in_valid;
    for (int j = 0; j < 6; j++) begin
      pick[j] = step[6-j];
    end
  end

  // Pre-add the selected pair
  logic [31:0]      left;
  logic [31:0]      right;
  logic [15:0]      coef_next;
  logic [1:0][16:0] pair_sum;
  logic [15:0]      pair_coef;

  always_comb begin
    left = '0;
    right = '0;
    coef_next = '0;
    for (int j = 0; j < 8; j++) begin
      left = left | ({32{pick[j] && used[j]}} & history[j]);
      right = right | ({32{pick[j] && used[15-j]}} & history[15-j]);
      coef_next = coef_next | ({16{pick[j]}} & coef[j]);
    end
  end

  // Clear the pair sum at reset, since a launch may follow in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        pair_sum[c] <= 17'(signed'(left[16*c +: 16])) + 17'(signed'(right[16*c +: 16]));
      end
    end
    pair_coef <= coef_next;
  end

  // Multiply by each coefficient byte
  logic [1:0][24:0] product_high;
  logic [1:0][24:0] product_low;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      product_high[c] <= 25'(signed'(pair_sum[c])) * 25'(signed'(pair_coef[15:8]));
      product_low[c] <= 25'(signed'(pair_sum[c])) * {17'd0, pair_coef[7:0]};
    end
  end

  // Accumulate the eight products
  logic [1:0][35:0] accumulator;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      accumulator[c] <= (step[1] ? 36'd0 : accumulator[c])
                      + (36'(signed'(product_high[c])) << 8)
                      + 36'(signed'(product_low[c]));
    end
  end

  // Round, saturate and hold the result
  logic [35:0]      total;
  logic [20:0]      rounded;
  logic [1:0][15:0] limited;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      total = accumulator[c];
      rounded = 21'((total + {21'd0, 15'h4000 - {14'd0, total[35]}}) >> 15);
      if (!rounded[20] && (rounded[19:15] != 5'b00000)) begin
        limited[c] = 16'h7fff;
      end else if (rounded[20] && (rounded[19:15] != 5'b11111)) begin
        limited[c] = 16'h8000;
      end else begin
        limited[c] = rounded[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (step[9]) begin
      out_data <= {limited[1], limited[0]};
    end
  end

  // Check the launch spacing, from the first reset on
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
    if (rst_n && reset_seen && in_valid) begin
      assert (step[7:1] == '0)
        else $error("cfr_filter: in_valid less than eight cycles after the previous one");
    end
  end
`endif

endmodule
