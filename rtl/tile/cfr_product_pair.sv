// Sum of two products, carry-save output
module cfr_product_pair #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [15:0] multiplicand_a,
  input  logic [9:0]  multiplier_a,
  input  logic [15:0] multiplicand_b,
  input  logic [9:0]  multiplier_b,
  output logic [26:0] sum_row,
  output logic [26:0] carry_row
);

  localparam int WIDTH = 27;
  localparam int DIGITS = 5;
  localparam int ROWS = 2 * DIGITS + 2;

  // Each partial product is kept as 17 unsigned bits with its sign bit inverted, which adds 2^16 at its weight.
  // SIGN_OFFSET removes all ten additions at once and saves the sign extension of every row.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-2 * 341 * 65536);

  logic [1:0][15:0]           multiplicand;
  logic [1:0][10:0]           digit_bits;
  logic [1:0][DIGITS-1:0]     negative;
  logic [ROWS-1:0][WIDTH-1:0] row;
  logic [7:0][WIDTH-1:0]      level1;
  logic [5:0][WIDTH-1:0]      level2;
  logic [3:0][WIDTH-1:0]      level3;
  logic [2:0][WIDTH-1:0]      level4;

  function automatic logic [WIDTH-1:0] majority(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [WIDTH-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [WIDTH-1:0] result;
    result = '0;
    for (int k = 0; k < DIGITS; k++) begin
      result[2 * k] = bits[k];
    end
    return result;
  endfunction

  assign multiplicand = {multiplicand_b, multiplicand_a};
  assign digit_bits = {{multiplier_b, 1'b0}, {multiplier_a, 1'b0}};

  // Select one partial product per radix-4 digit
  // A negative digit takes the inverted multiple and adds its +1 in the last two rows. The second product is
  // subtracted by flipping the sign of every digit.
  for (genvar p = 0; p < 2; p++) begin : product
    for (genvar k = 0; k < DIGITS; k++) begin : digit
      logic [15:0] source;
      logic [2:0]  triple;
      logic        single;
      logic        double;
      logic [16:0] multiple;
      logic [16:0] selected;

      assign source = multiplicand[p];
      assign triple = digit_bits[p][2*k +: 3];
      assign single = triple[0] ^ triple[1];
      assign double = (triple == 3'b011) || (triple == 3'b100);
      assign multiple = ({17{single}} & {source[15], source}) | ({17{double}} & {source, 1'b0});

      assign negative[p][k] = triple[2] ^ (SUBTRACT && p == 1);
      assign selected = negative[p][k] ? ~multiple : multiple;
      assign row[DIGITS * p + k] = WIDTH'({~selected[16], selected[15:0]}) << (2 * k);
    end
  end

  assign row[2 * DIGITS] = spread(negative[0]);
  assign row[2 * DIGITS + 1] = spread(negative[1]) | SIGN_OFFSET;

  // Reduce twelve rows to two
  for (genvar g = 0; g < 4; g++) begin : reduce1
    assign level1[2 * g] = row[3 * g] ^ row[3 * g + 1] ^ row[3 * g + 2];
    assign level1[2 * g + 1] = majority(row[3 * g], row[3 * g + 1], row[3 * g + 2]) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : reduce2
    assign level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
    assign level2[2 * g + 1] = majority(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]) << 1;
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar g = 0; g < 2; g++) begin : reduce3
    assign level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
    assign level3[2 * g + 1] = majority(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]) << 1;
  end

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = majority(level3[0], level3[1], level3[2]) << 1;
  assign level4[2] = level3[3];

  assign sum_row = level4[0] ^ level4[1] ^ level4[2];
  assign carry_row = majority(level4[0], level4[1], level4[2]) << 1;

endmodule
