// =============================================================================
// attn_scalar_unit.sv      Probability, dropout, dS and p' of each key
// =============================================================================

module attn_scalar_unit (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_s,
  input  logic [31:0] in_dp,
  input  logic        in_keep,
  input  logic        in_enable,
  input  logic [31:0] scale,
  input  logic [31:0] factor,
  input  logic [31:0] l_value,
  input  logic [31:0] d_value,
  output logic        out_valid,
  output logic [15:0] out_ds,
  output logic [15:0] out_pp
);

  localparam int LATENCY = 14;

  // One multiplier serves the five products of a key, SCALE * s with
  // in_valid and the others this many cycles later. Keys arrive at least 16
  // cycles apart, so the issues of two keys never meet.
  localparam int ISSUE_GRADIENT = 1;
  localparam int ISSUE_SLOPE    = 5;
  localparam int ISSUE_PP       = 9;
  localparam int ISSUE_DS       = 10;
  localparam int PRODUCT_CYCLES = 3;

  logic [LATENCY:1] valid_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end
    else begin
      valid_delay <= {valid_delay[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid_delay[LATENCY];

  // ===========================================================================
  // Key inputs held past in_valid
  // ===========================================================================

  logic [31:0] dp_held;
  logic        keep_held;
  logic        enable_held;

  always_ff @(posedge clk) begin
    dp_held <= in_dp;
    if (in_valid) begin
      keep_held   <= in_keep;
      enable_held <= in_enable;
    end
  end

  // ===========================================================================
  // Shared multiplier
  // ===========================================================================

  logic [17:0] slope;
  logic [11:0] fraction;
  logic [31:0] probability;
  logic [31:0] probability_held;
  logic        probability_clk;
  logic [31:0] difference;

  // SCALE, factor, L and D are held for the pass, so each is read in the
  // cycle that needs it.
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign operand_a = ({32{valid_delay[ISSUE_GRADIENT]}} & dp_held)
                   | ({32{valid_delay[ISSUE_SLOPE]}} & 32'(slope))
                   | ({32{valid_delay[ISSUE_PP] | valid_delay[ISSUE_DS]}} & probability_held)
                   | ({32{in_valid}} & scale);
  assign operand_b = ({32{valid_delay[ISSUE_GRADIENT] | valid_delay[ISSUE_PP]}} & factor)
                   | ({32{valid_delay[ISSUE_SLOPE]}} & 32'(fraction))
                   | ({32{valid_delay[ISSUE_DS]}} & difference)
                   | ({32{in_valid}} & in_s);

  logic [47:0] product;
  logic        product_sign;
  logic [9:0]  product_exponent;
  logic        product_nan;
  logic        product_inf;
  logic        product_zero;

  attn_fp32_product u_product (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b),
    .product  (product),
    .sign     (product_sign),
    .exponent (product_exponent),
    .nan      (product_nan),
    .inf      (product_inf),
    .zero     (product_zero)
  );

  // ===========================================================================
  // p = exp2_p(SCALE, s, L)
  // ===========================================================================

  logic [33:6] argument;
  logic        argument_invalid;

  attn_exp2_argument u_argument (
    .clk            (clk),
    .scale_exponent (scale[30:23]),
    .score_exponent (in_s[30:23]),
    .l_value        (l_value),
    .product        (product),
    .sign           (product_sign),
    .zero           (product_zero),
    .special        (product_nan | product_inf),
    .argument       (argument),
    .invalid        (argument_invalid)
  );

  attn_exp2 u_exp2 (
    .clk         (clk),
    .argument    (argument),
    .invalid     (argument_invalid),
    .slope       (slope),
    .fraction    (fraction),
    .correction  (product[29:12]),
    .probability (probability)
  );

  // The held probability is a bank behind a clock gate, enabled by a bit of
  // the valid delay line
  attn_clock_gate u_probability_gate (
    .clk         (clk),
    .enable      (valid_delay[ISSUE_SLOPE + PRODUCT_CYCLES]),
    .test_enable (scan_en),
    .gated_clk   (probability_clk)
  );

  always_ff @(posedge probability_clk) begin
    probability_held <= probability;
  end

  // ===========================================================================
  // t = fp32_add(dp', -D)
  // ===========================================================================

  logic [31:0] dp_kept;

  attn_product_round #(
    .FRACTION (23)
  ) u_gradient_round (
    .clk      (clk),
    .product  (product),
    .sign     (product_sign),
    .exponent (product_exponent),
    .nan      (product_nan),
    .inf      (product_inf),
    .zero     (product_zero),
    .clear    (~keep_held),
    .result   (dp_kept)
  );

  attn_fp32_add u_add (
    .clk (clk),
    .a   (dp_kept),
    .b   ({~d_value[31], d_value[30:0]}),
    .sum (difference)
  );

  // ===========================================================================
  // p' and dS in BF16
  // ===========================================================================

  // p * factor leaves the rounding one cycle before p * t, so p' waits in a
  // second register for dS.
  logic [15:0] rounded;

  attn_product_round #(
    .FRACTION (7)
  ) u_bf16_round (
    .clk      (clk),
    .product  (product),
    .sign     (product_sign),
    .exponent (product_exponent),
    .nan      (product_nan),
    .inf      (product_inf),
    .zero     (product_zero),
    .clear    (~enable_held | (valid_delay[ISSUE_PP + PRODUCT_CYCLES] & ~keep_held)),
    .result   (rounded)
  );

  always_ff @(posedge clk) begin
    out_pp <= rounded;
  end

  assign out_ds = rounded;

endmodule
