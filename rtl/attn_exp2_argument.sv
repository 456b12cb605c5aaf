// =============================================================================
// attn_exp2_argument.sv      Fixed-point exponent argument x = a - b
// =============================================================================

module attn_exp2_argument (
  input  logic        clk,
  input  logic [7:0]  scale_exponent,
  input  logic [7:0]  score_exponent,
  input  logic [31:0] l_value,
  input  logic [47:0] product,
  input  logic        sign,
  input  logic        zero,
  input  logic        special,
  output logic [33:6] argument,
  output logic        invalid
);

  // ===========================================================================
  // a = floor(SCALE * s * 2^24), saturated
  // ===========================================================================

  // a = floor(product * 2^(k - 48)) with k = ea + eb - 228. The shift to the
  // right of product[47:15] is 33 - k, and k >= 34 always saturates.
  logic signed [9:0] distance;

  assign distance = 10'sd261 - 10'(scale_exponent) - 10'(score_exponent);

  // Three cycles to the product
  logic signed [9:0] distance_1;
  logic [5:0]        shift_2;
  logic              above_2;
  logic              edge_2;
  logic [5:0]        shift_3;
  logic              above_3;
  logic              edge_3;

  always_ff @(posedge clk) begin
    distance_1 <= distance;
    shift_2    <= (distance_1 > 10'sd63) ? 6'd63 : distance_1[5:0];
    above_2    <= distance_1 < 0;
    edge_2     <= distance_1 == 0;
    shift_3    <= shift_2;
    above_3    <= above_2;
    edge_3     <= edge_2;
  end

  // At k = 33 the value reaches 2^32 exactly when product[47] is set, since
  // the product of two significands is never 2^47.
  logic [32:0] whole;
  logic        inexact;
  logic        saturate;

  assign whole    = product[47:15] >> shift_3;
  assign inexact  = (|product[14:0]) | (|(product[47:15] & ~({33{1'b1}} << shift_3)));
  assign saturate = above_3 | (edge_3 & product[47]);

  // -(whole + inexact) is ~whole + 1 - inexact
  logic [33:0] a_operand;
  logic        a_carry;
  logic        invalid_4;

  always_ff @(posedge clk) begin
    if (zero) begin
      a_operand <= '0;
      a_carry   <= 1'b0;
    end
    else if (saturate) begin
      a_operand <= sign ? 34'h3_0000_0000 : 34'h0_FFFF_FFFF;
      a_carry   <= 1'b0;
    end
    else begin
      a_operand <= {1'b0, whole} ^ {34{sign}};
      a_carry   <= sign & ~inexact;
    end
    invalid_4 <= special;
  end

  // ===========================================================================
  // -b = -floor(L * 2^24), saturated, from the held L
  // ===========================================================================

  // floor(L * 2^24) takes bits 55:24 of the significand shifted left by
  // el - 102, and el >= 135 always saturates. L is held for the pass, so
  // these registers run without a valid.
  logic [7:0] l_exponent;
  logic       l_zero;
  logic       l_special;

  assign l_exponent = l_value[30:23];
  assign l_zero     = l_exponent == 8'h00;
  assign l_special  = l_exponent == 8'hFF;

  logic [5:0] l_shift;
  logic       l_tiny;
  logic       l_saturate;
  logic       l_zero_1;
  logic       l_special_1;

  always_ff @(posedge clk) begin
    l_shift     <= 6'(l_exponent - 8'd102);
    l_tiny      <= l_exponent < 8'd102;
    l_saturate  <= l_exponent > 8'd134;
    l_zero_1    <= l_zero;
    l_special_1 <= l_special;
  end

  logic [55:0] l_shifted;
  logic [31:0] l_whole;
  logic        l_inexact;

  assign l_shifted = 56'({1'b1, l_value[22:0]}) << l_shift;
  assign l_whole   = l_tiny ? '0 : l_shifted[55:24];
  assign l_inexact = l_tiny | (|l_shifted[23:0]);

  // -b is whole + inexact for a negative L and ~whole + 1 otherwise
  logic [33:0] b_operand;
  logic        b_carry;
  logic        l_special_2;

  always_ff @(posedge clk) begin
    if (l_zero_1) begin
      b_operand <= '0;
      b_carry   <= 1'b0;
    end
    else if (l_saturate) begin
      b_operand <= l_value[31] ? 34'h1_0000_0000 : 34'h3_0000_0001;
      b_carry   <= 1'b0;
    end
    else begin
      b_operand <= {2'b00, l_whole} ^ {34{~l_value[31]}};
      b_carry   <= l_value[31] ? l_inexact : 1'b1;
    end
    l_special_2 <= l_special_1;
  end

  // ===========================================================================
  // x = a - b
  // ===========================================================================

  // The sum stays within 34 bits, and saturating x would change only the
  // values whose n gives infinity or zero anyway. Bits 5:0 are dropped and
  // only their carry is kept.
  logic [1:0]  low_carry;
  logic [33:6] difference;

  assign low_carry  = 2'((8'(a_operand[5:0]) + 8'(b_operand[5:0]) + 8'(a_carry) + 8'(b_carry)) >> 6);
  assign difference = a_operand[33:6] + b_operand[33:6] + 28'(low_carry);

  always_ff @(posedge clk) begin
    argument <= difference;
    invalid  <= invalid_4 | l_special_2;
  end

endmodule
