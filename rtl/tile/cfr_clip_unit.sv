// Clip and bound unit
module cfr_clip_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_bound,
  input  logic [1:0]  in_tag,
  input  logic [31:0] in_data,
  input  logic [15:0] threshold,
  input  logic [15:0] bound,
  output logic        out_valid,
  output logic [1:0]  out_tag,
  output logic [31:0] out_data
);

  // Operation sideband, indexed by stage
  logic [9:1]        valid;
  logic [9:1][1:0]   tag;
  logic [7:1]        bound_mode;
  logic [8:1][31:0]  sample;
  logic [7:3]        over;
  logic [6:3][3:0]   pair_shift;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[8:1], in_valid};
      out_valid <= valid[9];
    end
  end

  // Advance tag, mode and sample
  always_ff @(posedge clk) begin
    tag <= {tag[8:1], in_tag};
    bound_mode <= {bound_mode[6:1], in_bound};
    sample <= {sample[7:1], in_data};
    out_tag <= tag[9];
  end

  // Stage 1, byte products of the squares

  // Threshold and bound are read twice, at entry for the square and four cycles later for the
  // scale. A new value therefore applies in full to operations that enter in the cycle of the
  // change or later, while an operation that entered up to four cycles before may mix the two.
  logic [15:0]       limit_in;
  logic [1:0][15:0]  high_square;
  logic [1:0][15:0]  cross_product;
  logic [1:0][15:0]  low_square;
  logic [15:0]       limit_high_square;
  logic [15:0]       limit_cross;
  logic [15:0]       limit_low_square;

  // Select the limit for this operation
  assign limit_in = in_bound ? bound : threshold;

  // Multiply the signed upper and unsigned lower bytes
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      high_square[c] <= 16'(signed'(in_data[16*c+8 +: 8])) * 16'(signed'(in_data[16*c+8 +: 8]));
      cross_product[c] <= 16'(signed'(in_data[16*c+8 +: 8])) * {8'd0, in_data[16*c +: 8]};
      low_square[c] <= {8'd0, in_data[16*c +: 8]} * {8'd0, in_data[16*c +: 8]};
    end
    limit_high_square <= {8'd0, limit_in[15:8]} * {8'd0, limit_in[15:8]};
    limit_cross <= {8'd0, limit_in[15:8]} * {8'd0, limit_in[7:0]};
    limit_low_square <= {8'd0, limit_in[7:0]} * {8'd0, limit_in[7:0]};
  end

  // Stage 2, squared magnitude and squared limit
  logic [31:0] power;
  logic [31:0] limit_square;

  // Add the byte products, each cross term twice
  always_ff @(posedge clk) begin
    power <= ({16'd0, high_square[0]} << 16)
           + ({16'd0, high_square[1]} << 16)
           + (32'(signed'(cross_product[0])) << 9)
           + (32'(signed'(cross_product[1])) << 9)
           + {16'd0, low_square[0]}
           + {16'd0, low_square[1]};
    limit_square <= ({16'd0, limit_high_square} << 16)
                  + ({16'd0, limit_cross} << 9)
                  + {16'd0, limit_low_square};
  end

  // Stage 3, compare and normalize
  logic [3:0] shift_count;
  logic [7:0] normalized_top;
  logic [7:0] table_index;

  // Count the leading zero bit pairs
  always_comb begin
    shift_count = 4'd15;
    for (int q = 0; q < 16; q++) begin
      if (power[2*q +: 2] != 2'b00) begin
        shift_count = 4'(15 - q);
      end
    end
  end

  // Shift by twice the count and keep the top byte
  assign normalized_top = 8'((power << {shift_count, 1'b0}) >> 24);

  always_ff @(posedge clk) begin
    over <= {over[6:3], power > limit_square};
    pair_shift <= {pair_shift[5:3], shift_count};
    table_index <= normalized_top;
  end

  // Stage 4, reciprocal square root
  logic [15:0] rsqrt_value;
  logic [15:0] rsqrt;

  cfr_rsqrt_table u_rsqrt_table (
    .index (table_index),
    .value (rsqrt_value)
  );

  always_ff @(posedge clk) begin
    rsqrt <= rsqrt_value;
  end

  // Stage 5, limit times reciprocal by limit byte
  logic [15:0] limit_late;
  logic [23:0] scale_high;
  logic [23:0] scale_low;

  // Select the limit again for this operation
  assign limit_late = bound_mode[4] ? bound : threshold;

  always_ff @(posedge clk) begin
    scale_high <= {16'd0, limit_late[15:8]} * {8'd0, rsqrt};
    scale_low <= {16'd0, limit_late[7:0]} * {8'd0, rsqrt};
  end

  // Stage 6, M = L * R
  logic [31:0] scale;

  always_ff @(posedge clk) begin
    scale <= {scale_high, 8'd0} + {8'd0, scale_low};
  end

  // Stage 7, undo the normalization

  // Shift 2M right by 15 - k rather than M left by k, so the rounding bit lands in bit 0 and
  // the word stays 33 bits wide. A value of 2^17 - 1 or more would round to a gain of 65536,
  // so it is clamped to 2^17 - 2, which rounds to 65535.
  logic [32:0] shifted;
  logic        gain_full;
  logic [16:0] gain_twice;

  always_comb begin
    shifted = {scale, 1'b0} >> (~pair_shift[6]);
    gain_full = (shifted[32:17] != 16'd0) || (shifted[16:0] == 17'h1ffff);
  end

  always_ff @(posedge clk) begin
    gain_twice <= gain_full ? 17'h1fffe : shifted[16:0];
  end

  // Stage 8, gain factor F

  // Clip mode reuses the rounding incrementer on the inverted value, because
  // 65536 - ((T + 1) >> 1) equals (~T + 1) >> 1 for a 17-bit T.
  logic [16:0] gain_operand;
  logic [16:0] gain_rounded;
  logic [16:0] factor;

  always_comb begin
    gain_operand = bound_mode[7] ? gain_twice : ~gain_twice;
    gain_rounded = 17'(({1'b0, gain_operand} + 18'd1) >> 1);
  end

  always_ff @(posedge clk) begin
    if (over[7]) begin
      factor <= gain_rounded;
    end else if (bound_mode[7]) begin
      factor <= 17'h10000;
    end else begin
      factor <= 17'h00000;
    end
  end

  // Stage 9, sample times factor by sample byte
  logic [1:0][25:0] product_high;
  logic [1:0][25:0] product_low;
  logic [1:0]       negative;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      product_high[c] <= 26'(signed'(sample[8][16*c+8 +: 8])) * {9'd0, factor};
      product_low[c] <= {18'd0, sample[8][16*c +: 8]} * {9'd0, factor};
      negative[c] <= sample[8][16*c+15];
    end
  end

  // Stage 10, add, round and register

  // A bias of 2^15 for a positive product and 2^15 - 1 for a negative one rounds ties away
  // from zero. The sign of z is the sign of the product, and a zero product rounds to zero with
  // either bias. The rounded result never exceeds |z|, so no saturation is built.
  logic [1:0][32:0] result;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      result[c] = (33'(signed'(product_high[c])) << 8)
                + {7'd0, product_low[c]}
                + {16'd0, 17'h08000 - {16'd0, negative[c]}};
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {result[1][31:16], result[0][31:16]};
  end

endmodule
