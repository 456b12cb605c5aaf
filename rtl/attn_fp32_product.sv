// =============================================================================
// attn_fp32_product.sv      Significand product of two FP32 words
// =============================================================================

module attn_fp32_product (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [47:0] product,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic        nan,
  output logic        inf,
  output logic        zero
);

  // ===========================================================================
  // Stage 1: significands and operand classes
  // ===========================================================================

  logic a_zero;
  logic b_zero;
  logic a_max;
  logic b_max;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_max  = a[30:23] == 8'hFF;
  assign b_max  = b[30:23] == 8'hFF;
  assign a_nan  = a_max & (a[22:0] != '0);
  assign b_nan  = b_max & (b[22:0] != '0);

  logic [23:0] a_significand_1;
  logic [23:0] b_significand_1;
  logic        sign_1;
  logic [9:0]  exponent_1;
  logic        nan_1;
  logic        inf_1;
  logic        zero_1;

  // A word with exponent field 0 has no hidden bit, so a small integer in
  // its fraction multiplies as it is. The exponent is ea + eb - 127.
  always_ff @(posedge clk) begin
    a_significand_1 <= {~a_zero, a[22:0]};
    b_significand_1 <= {~b_zero, b[22:0]};
    sign_1          <= a[31] ^ b[31];
    exponent_1      <= 10'(a[30:23]) + 10'(b[30:23]) - 10'd127;
    nan_1           <= a_nan | b_nan | (a_max & b_zero) | (a_zero & b_max);
    inf_1           <= a_max | b_max;
    zero_1          <= a_zero | b_zero;
  end

  // ===========================================================================
  // Stage 2: four partial products
  // ===========================================================================

  logic [29:0] partial_2 [4];
  logic        sign_2;
  logic [9:0]  exponent_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      partial_2[part] <= a_significand_1 * b_significand_1[6*part +: 6];
    end
    sign_2     <= sign_1;
    exponent_2 <= exponent_1;
    nan_2      <= nan_1;
    inf_2      <= inf_1;
    zero_2     <= zero_1;
  end

  // ===========================================================================
  // Stage 3: sum of the partial products
  // ===========================================================================

  always_ff @(posedge clk) begin
    product  <= 48'(partial_2[0])
              + (48'(partial_2[1]) << 6)
              + (48'(partial_2[2]) << 12)
              + (48'(partial_2[3]) << 18);
    sign     <= sign_2;
    exponent <= exponent_2;
    nan      <= nan_2;
    inf      <= inf_2;
    zero     <= zero_2;
  end

endmodule
