// =============================================================================
// attn_fp32_from_fixed.sv      Fixed-point sum to FP32, two stages
// =============================================================================

module attn_fp32_from_fixed (
  input  logic        clk,
  input  logic [42:0] value,
  input  logic        nan,
  output logic [31:0] result
);

  // ===========================================================================
  // Stage 1: magnitude and leading zeros
  // ===========================================================================

  // Units of 2^-18, magnitude below 2^42
  logic        negative;
  logic [41:0] ones;
  logic [41:0] magnitude;
  logic [5:0]  leading;

  assign negative  = value[42];
  assign ones      = value[41:0] ^ {42{negative}};
  assign magnitude = ones + 42'(negative);

  // The count comes from the ones' complement to run beside the increment.
  // It is one too high only when the magnitude is a power of two.
  attn_leading_zeros #(
    .WIDTH (42),
    .COUNT (6)
  ) u_leading (
    .bits  (ones),
    .count (leading)
  );

  // Negation keeps the trailing zeros, so the sticky bit of the rounding
  // can come from them and the shift, beside the shifter.
  logic [16:0] low_reversed;
  logic [4:0]  trailing;

  assign low_reversed = {<<{value[16:0]}};

  attn_leading_zeros #(
    .WIDTH (17),
    .COUNT (5)
  ) u_trailing (
    .bits  (low_reversed),
    .count (trailing)
  );

  logic [41:0] magnitude_1;
  logic [5:0]  leading_1;
  logic [4:0]  trailing_1;
  logic        power_1;
  logic        negative_1;
  logic        zero_1;
  logic        nan_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= magnitude;
    leading_1   <= leading;
    trailing_1  <= trailing;
    power_1     <= negative & ((ones & magnitude) == '0);
    negative_1  <= negative;
    zero_1      <= (value == '0);
    nan_1       <= nan;
  end

  // ===========================================================================
  // Stage 2: normalize and round to nearest even
  // ===========================================================================

  // A power of two leaves the shift one place too far, where its single one
  // drops out and the zero fraction is already right.
  logic [40:17] normal;
  logic [7:0]   exponent;
  logic         sticky;
  logic         round_up;
  logic [30:0]  rounded;

  assign normal   = 24'((magnitude_1 << leading_1) >> 17);
  assign exponent = 8'd150 - 8'(leading_1) + 8'(power_1);
  assign sticky   = (7'(trailing_1) + 7'(leading_1)) < 7'd17;
  assign round_up = normal[17] & (sticky | normal[18]);
  assign rounded  = {exponent, normal[40:18]} + 31'(round_up);

  always_ff @(posedge clk) begin
    if (nan_1) begin
      result <= 32'h7FC00000;
    end
    else if (zero_1) begin
      result <= 32'd0;
    end
    else begin
      result <= {negative_1, rounded};
    end
  end

endmodule
