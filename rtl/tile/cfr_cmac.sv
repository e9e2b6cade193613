// Complex multiply-accumulator
module cfr_cmac #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_sample,
  input  logic [19:0] in_weight,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int TERM_BITS = 27;
  localparam int ACC_BITS = 31;

  logic                       operand_valid_q;
  logic                       operand_first_q;
  logic                       operand_last_q;
  logic [31:0]                sample_q;
  logic [TERM_BITS-1:0]       real_sum;
  logic [TERM_BITS-1:0]       real_carry;
  logic [TERM_BITS-1:0]       imag_sum;
  logic [TERM_BITS-1:0]       imag_carry;
  logic                       row_valid_q;
  logic                       row_first_q;
  logic                       row_last_q;
  logic [TERM_BITS-1:0]       real_sum_q;
  logic [TERM_BITS-1:0]       real_carry_q;
  logic [TERM_BITS-1:0]       imag_sum_q;
  logic [TERM_BITS-1:0]       imag_carry_q;
  logic                       term_valid_q;
  logic                       term_first_q;
  logic                       term_last_q;
  logic [TERM_BITS-1:0]       real_term_q;
  logic [TERM_BITS-1:0]       imag_term_q;
  logic                       acc_done_q;
  logic [ACC_BITS-1:0]        real_acc_q;
  logic [ACC_BITS-1:0]        imag_acc_q;
  logic                       out_valid_q;
  logic [31:0]                out_data_q;

  // Round half away from zero by 2^9, then clamp to 16 bits
  function automatic logic [15:0] round_saturate(input logic [ACC_BITS-1:0] value);
    logic [ACC_BITS-1:0] biased;
    biased = value + (value[ACC_BITS-1] ? ACC_BITS'(255) : ACC_BITS'(256));
    if (biased[ACC_BITS-1:24] != {(ACC_BITS-24){biased[ACC_BITS-1]}}) begin
      return biased[ACC_BITS-1] ? 16'h8000 : 16'h7fff;
    end
    return biased[24:9];
  endfunction

  // Register the sample operand
  // The weight needs no register here, because in_weight comes straight from the register file's read register one
  // cycle after in_sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first_q <= in_first;
    operand_last_q <= in_last;
    sample_q <= in_sample;
  end

  // Multiply into two carry-save rows per part
  if (CONJUGATE) begin : conjugate_products
    cfr_product_pair #(
      .SUBTRACT (1'b0)
    ) u_real (
      .multiplicand_a (sample_q[15:0]),
      .multiplier_a   (in_weight[9:0]),
      .multiplicand_b (sample_q[31:16]),
      .multiplier_b   (in_weight[19:10]),
      .sum_row        (real_sum),
      .carry_row      (real_carry)
    );

    cfr_product_pair #(
      .SUBTRACT (1'b1)
    ) u_imag (
      .multiplicand_a (sample_q[31:16]),
      .multiplier_a   (in_weight[9:0]),
      .multiplicand_b (sample_q[15:0]),
      .multiplier_b   (in_weight[19:10]),
      .sum_row        (imag_sum),
      .carry_row      (imag_carry)
    );
  end else begin : forward_products
    cfr_product_pair #(
      .SUBTRACT (1'b1)
    ) u_real (
      .multiplicand_a (sample_q[15:0]),
      .multiplier_a   (in_weight[9:0]),
      .multiplicand_b (sample_q[31:16]),
      .multiplier_b   (in_weight[19:10]),
      .sum_row        (real_sum),
      .carry_row      (real_carry)
    );

    cfr_product_pair #(
      .SUBTRACT (1'b0)
    ) u_imag (
      .multiplicand_a (sample_q[15:0]),
      .multiplier_a   (in_weight[19:10]),
      .multiplicand_b (sample_q[31:16]),
      .multiplier_b   (in_weight[9:0]),
      .sum_row        (imag_sum),
      .carry_row      (imag_carry)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= operand_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    row_first_q <= operand_first_q;
    row_last_q <= operand_last_q;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // Add the two rows of each part
  // The rows are exact modulo 2^27 and every term fits 27 signed bits, which makes the wrapped sum exact.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= row_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    term_first_q <= row_first_q;
    term_last_q <= row_last_q;
    real_term_q <= real_sum_q + real_carry_q;
    imag_term_q <= imag_sum_q + imag_carry_q;
  end

  // Accumulate 16 elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done_q <= 1'b0;
    end else begin
      acc_done_q <= term_valid_q && term_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid_q) begin
      if (term_first_q) begin
        real_acc_q <= ACC_BITS'(signed'(real_term_q));
        imag_acc_q <= ACC_BITS'(signed'(imag_term_q));
      end else begin
        real_acc_q <= real_acc_q + ACC_BITS'(signed'(real_term_q));
        imag_acc_q <= imag_acc_q + ACC_BITS'(signed'(imag_term_q));
      end
    end
  end

  // Round and saturate the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= acc_done_q;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= {round_saturate(imag_acc_q), round_saturate(real_acc_q)};
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
