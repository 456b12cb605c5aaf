// =============================================================================
// attn_fp32_add.sv      FP32 adder with flush to zero, five stages
// =============================================================================

module attn_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // ===========================================================================
  // Stage 1: classes, order by magnitude, exponent distance
  // ===========================================================================

  logic        a_zero;
  logic        b_zero;
  logic        a_max;
  logic        b_max;
  logic        a_nan;
  logic        b_nan;
  logic        swap;
  logic [7:0]  a_ahead;
  logic [7:0]  b_ahead;
  logic [7:0]  distance;

  assign a_zero      = a[30:23] == 8'h00;
  assign b_zero      = b[30:23] == 8'h00;
  assign a_max       = a[30:23] == 8'hFF;
  assign b_max       = b[30:23] == 8'hFF;
  assign a_nan       = a_max & (a[22:0] != '0);
  assign b_nan       = b_max & (b[22:0] != '0);
  assign swap        = b[30:0] > a[30:0];
  assign a_ahead     = a[30:23] - b[30:23];
  assign b_ahead     = b[30:23] - a[30:23];
  assign distance    = swap ? b_ahead : a_ahead;

  logic [7:0]  large_exponent_1;
  logic [23:0] large_significand_1;
  logic [23:0] small_significand_1;
  logic [4:0]  distance_1;
  logic        sign_1;
  logic        subtract_1;
  logic        nan_1;
  logic        inf_1;
  logic        inf_sign_1;
  logic        both_zero_1;
  logic        zero_sign_1;

  // A flushed operand never wins the order against a normal one, and two
  // of them give a signed zero below, so only the small one is cleared.
  always_ff @(posedge clk) begin
    large_exponent_1    <= swap ? b[30:23] : a[30:23];
    large_significand_1 <= swap ? {1'b1, b[22:0]} : {1'b1, a[22:0]};
    small_significand_1 <= swap ? {1'b1, a[22:0]} & {24{~a_zero}}
                                : {1'b1, b[22:0]} & {24{~b_zero}};
    distance_1          <= (distance[7:5] != '0) ? 5'd31 : distance[4:0];
    sign_1              <= swap ? b[31] : a[31];
    subtract_1          <= a[31] ^ b[31];
    nan_1               <= a_nan | b_nan | (a_max & b_max & (a[31] ^ b[31]));
    inf_1               <= a_max | b_max;
    inf_sign_1          <= a_max ? a[31] : b[31];
    both_zero_1         <= a_zero & b_zero;
    zero_sign_1         <= a[31] & b[31];
  end

  // ===========================================================================
  // Stage 2: alignment with guard, round and sticky bits
  // ===========================================================================

  logic [54:0] shifted;

  assign shifted = {small_significand_1, 31'd0} >> distance_1;

  logic [7:0]  large_exponent_2;
  logic [23:0] large_significand_2;
  logic [26:0] small_aligned_2;
  logic        sign_2;
  logic        subtract_2;
  logic        nan_2;
  logic        inf_2;
  logic        inf_sign_2;
  logic        both_zero_2;
  logic        zero_sign_2;

  always_ff @(posedge clk) begin
    large_exponent_2    <= large_exponent_1;
    large_significand_2 <= large_significand_1;
    small_aligned_2     <= {shifted[54:29], |shifted[28:0]};
    sign_2              <= sign_1;
    subtract_2          <= subtract_1;
    nan_2               <= nan_1;
    inf_2               <= inf_1;
    inf_sign_2          <= inf_sign_1;
    both_zero_2         <= both_zero_1;
    zero_sign_2         <= zero_sign_1;
  end

  // ===========================================================================
  // Stage 3: add or subtract
  // ===========================================================================

  // The larger magnitude comes first, so a difference is never negative
  logic [27:0] large_extended;
  logic [27:0] small_extended;

  assign large_extended = {1'b0, large_significand_2, 3'd0};
  assign small_extended = {1'b0, small_aligned_2};

  logic [7:0]  large_exponent_3;
  logic [27:0] total_3;
  logic        sign_3;
  logic        nan_3;
  logic        inf_3;
  logic        inf_sign_3;
  logic        both_zero_3;
  logic        zero_sign_3;

  always_ff @(posedge clk) begin
    large_exponent_3 <= large_exponent_2;
    total_3          <= subtract_2 ? large_extended - small_extended
                                   : large_extended + small_extended;
    sign_3           <= sign_2;
    nan_3            <= nan_2;
    inf_3            <= inf_2;
    inf_sign_3       <= inf_sign_2;
    both_zero_3      <= both_zero_2;
    zero_sign_3      <= zero_sign_2;
  end

  // ===========================================================================
  // Stage 4: normalize
  // ===========================================================================

  // A carry out counts as zero leading zeros, one place above a plain sum,
  // and the leading one drops out of the shifted word
  logic [4:0]  leading;
  logic [26:0] normal;

  attn_leading_zeros #(
    .WIDTH (28),
    .COUNT (5)
  ) u_leading (
    .bits  (total_3),
    .count (leading)
  );

  assign normal = 27'(total_3 << leading);

  logic [22:0]       significand_4;
  logic              round_bit_4;
  logic              sticky_4;
  logic signed [9:0] exponent_4;
  logic              cancel_4;
  logic              sign_4;
  logic              nan_4;
  logic              inf_4;
  logic              inf_sign_4;
  logic              both_zero_4;
  logic              zero_sign_4;

  always_ff @(posedge clk) begin
    significand_4 <= normal[26:4];
    round_bit_4   <= normal[3];
    sticky_4      <= |normal[2:0];
    exponent_4    <= 10'(large_exponent_3) + 10'd1 - 10'(leading);
    cancel_4      <= total_3 == '0;
    sign_4        <= sign_3;
    nan_4         <= nan_3;
    inf_4         <= inf_3;
    inf_sign_4    <= inf_sign_3;
    both_zero_4   <= both_zero_3;
    zero_sign_4   <= zero_sign_3;
  end

  // ===========================================================================
  // Stage 5: round to nearest even
  // ===========================================================================

  logic        round_up;
  logic [30:0] rounded;

  assign round_up = round_bit_4 & (sticky_4 | significand_4[0]);
  assign rounded  = {exponent_4[7:0], significand_4} + 31'(round_up);

  always_ff @(posedge clk) begin
    if (nan_4) begin
      sum <= 32'h7FC00000;
    end
    else if (inf_4) begin
      sum <= {inf_sign_4, 8'hFF, 23'd0};
    end
    else if (both_zero_4) begin
      sum <= {zero_sign_4, 31'd0};
    end
    else if (cancel_4) begin
      sum <= 32'd0;
    end
    else if (exponent_4 <= 0) begin
      sum <= {sign_4, 31'd0};
    end
    else if (exponent_4 >= 255) begin
      sum <= {sign_4, 8'hFF, 23'd0};
    end
    else begin
      sum <= {sign_4, rounded};
    end
  end

endmodule
