// =============================================================================
// attn_model_tb.sv      Self-test of the reference model
// =============================================================================

// Checks compare values zero-extended to 128 bits
// verilator lint_off WIDTHEXPAND

module attn_model_tb;

  import attn_model_pkg::*;
  import attn_exp2_table_pkg::*;

  int checks = 0;
  int failures = 0;

  // Thresholds around the draw of 0x59 and their outcome
  localparam logic [7:0] EDGE_THRESHOLDS [4] = '{8'h59, 8'h58, 8'hff, 8'h00};
  localparam bit         EDGE_KEPT [4]       = '{1'b1, 1'b0, 1'b1, 1'b0};

  // Mask draws of the mixed pass at key 6, positions 0 to 11 (11 has no row)
  localparam logic [7:0] MIXED_DRAWS [12] = '{
    8'h37, 8'ha5, 8'h5d, 8'h6c, 8'h36, 8'had, 8'h97, 8'h4f, 8'h9d, 8'h79, 8'h2a, 8'h01
  };

  // Thresholds of the mixed pass, at and beside those draws, and the rows kept
  localparam logic [7:0] MIXED_THRESHOLDS [11] = '{
    8'h00, 8'h01, 8'h35, 8'h36, 8'h37, 8'h40, 8'h9c, 8'h9d, 8'hac, 8'had, 8'hff
  };
  localparam int         MIXED_KEPT [11]       = '{0, 0, 1, 2, 3, 3, 8, 9, 10, 11, 11};

  task automatic check(input string name, input logic [127:0] got, input logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("MISMATCH %s: got %0h, expected %0h", name, got, expected);
    end
  endtask

  function automatic logic [511:0] fill(input logic [7:0] value);
    return {64{value}};
  endfunction

  function automatic pass_params_t params(input logic [31:0] scale, factor, input logic [7:0] threshold,
                                          input logic [31:0] seed_lo, seed_hi, input logic [14:0] head,
                                          input logic [15:0] row_base, input logic [31:0] key_base,
                                          input logic [3:0] rows);
    pass_params_t p;
    p.scale = scale;
    p.factor = factor;
    p.threshold = threshold;
    p.seed_lo = seed_lo;
    p.seed_hi = seed_hi;
    p.head = head;
    p.row_base = row_base;
    p.key_base = key_base;
    p.rows = rows;
    p.keys = 16'd16;
    return p;
  endfunction

  // ===========================================================================
  // Reference calculation
  // ===========================================================================

  // Exact sums are integers in units of 2^-REF_LSB
  localparam int REF_LSB   = 160;
  localparam int REF_WIDTH = 320;

  typedef logic [REF_WIDTH-1:0] exact_t;

  function automatic logic ref_nan32(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 0;
  endfunction

  function automatic logic ref_inf32(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] == 0;
  endfunction

  // Normal FP32 as sig * 2^lsb, subnormal as zero
  function automatic void ref_fp32(input logic [31:0] value, output logic [23:0] sig, output int lsb);
    sig = (value[30:23] == 0) ? 24'd0 : {1'b1, value[22:0]};
    lsb = int'(value[30:23]) - 150;
  endfunction

  // E4M3 in units of 2^-9
  function automatic longint ref_e4m3(input logic [7:0] value);
    longint magnitude;
    if (value[6:3] == 0) begin
      magnitude = longint'(value[2:0]);
    end
    else begin
      magnitude = longint'(8 + value[2:0]) * (longint'(1) << (value[6:3] - 1));
    end
    return value[7] ? -magnitude : magnitude;
  endfunction

  // Round magnitude * 2^lsb to nearest even with `precision` bits, as FP32 bits
  function automatic logic [31:0] ref_round(input logic sign, input exact_t magnitude, input int lsb,
                                            input int precision);
    int     top;
    int     exponent;
    int     shift;
    exact_t kept;
    exact_t rest;
    exact_t half;

    top = -1;
    for (int position = REF_WIDTH - 1; position >= 0; position--) begin
      if (top < 0 && magnitude[position]) begin
        top = position;
      end
    end
    exponent = top + lsb;
    if (top < 0 || exponent < -126) begin
      return {sign, 31'd0};
    end

    shift = top - (precision - 1);
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude - (kept << shift);
      half = exact_t'(1) << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 1;
      end
      if (kept[precision]) begin
        kept = kept >> 1;
        exponent++;
      end
    end
    else begin
      kept = magnitude << -shift;
    end

    if (exponent > 127) begin
      return {sign, 8'hff, 23'd0};
    end
    return {sign, 8'(exponent + 127), 23'(kept << (24 - precision))};
  endfunction

  // Product rounded once, to FP32 (precision 24) or BF16 (precision 8, upper half)
  function automatic logic [31:0] ref_mul(input logic [31:0] a, b, input int precision);
    logic [23:0] sig_a;
    logic [23:0] sig_b;
    int          lsb_a;
    int          lsb_b;
    logic        sign;

    ref_fp32(a, sig_a, lsb_a);
    ref_fp32(b, sig_b, lsb_b);
    sign = a[31] ^ b[31];
    if (ref_nan32(a) || ref_nan32(b)) begin
      return 32'h7fc00000;
    end
    if (ref_inf32(a) || ref_inf32(b)) begin
      if ((!ref_inf32(a) && sig_a == 0) || (!ref_inf32(b) && sig_b == 0)) begin
        return 32'h7fc00000;
      end
      return {sign, 8'hff, 23'd0};
    end
    if (sig_a == 0 || sig_b == 0) begin
      return {sign, 31'd0};
    end
    return ref_round(sign, exact_t'(64'(sig_a) * 64'(sig_b)), lsb_a + lsb_b, precision);
  endfunction

  function automatic logic [31:0] ref_add(input logic [31:0] a, b);
    logic [23:0] sig_a;
    logic [23:0] sig_b;
    int          lsb_a;
    int          lsb_b;
    exact_t      mag_a;
    exact_t      mag_b;
    exact_t      sum;
    logic        sign;

    if (ref_nan32(a) || ref_nan32(b) || (ref_inf32(a) && ref_inf32(b) && a[31] != b[31])) begin
      return 32'h7fc00000;
    end
    if (ref_inf32(a)) begin
      return a;
    end
    if (ref_inf32(b)) begin
      return b;
    end

    ref_fp32(a, sig_a, lsb_a);
    ref_fp32(b, sig_b, lsb_b);
    if (sig_a == 0 && sig_b == 0) begin
      return {a[31] & b[31], 31'd0};
    end
    mag_a = exact_t'(sig_a) << (lsb_a + REF_LSB);
    mag_b = exact_t'(sig_b) << (lsb_b + REF_LSB);
    if (a[31] == b[31]) begin
      sign = a[31];
      sum = mag_a + mag_b;
    end
    else if (mag_a >= mag_b) begin
      sign = a[31];
      sum = mag_a - mag_b;
    end
    else begin
      sign = b[31];
      sum = mag_b - mag_a;
    end
    if (sum == 0) begin
      return 32'd0;
    end
    return ref_round(sign, sum, -REF_LSB, 24);
  endfunction

  function automatic logic [31:0] ref_dot(input logic [511:0] a, b);
    longint sum;
    logic   nan_seen;

    sum = 0;
    nan_seen = 1'b0;
    for (int e = 0; e < 64; e++) begin
      nan_seen |= (a[8*e +: 7] == 7'h7f) || (b[8*e +: 7] == 7'h7f);
      sum += ref_e4m3(a[8*e +: 8]) * ref_e4m3(b[8*e +: 8]);
    end
    if (nan_seen) begin
      return 32'h7fc00000;
    end
    if (sum == 0) begin
      return 32'd0;
    end
    return ref_round(sum < 0, exact_t'(sum < 0 ? -sum : sum), -18, 24);
  endfunction

  // floor(±magnitude * 2^lsb * 2^24), saturated to [-2^32, 2^32 - 1]
  function automatic longint ref_fixed(input logic sign, input logic [47:0] magnitude, input int lsb);
    int     shift;
    exact_t whole;
    logic   inexact;

    shift = lsb + 24;
    if (magnitude == 0) begin
      return 0;
    end
    if (shift > 40) begin
      return sign ? -(longint'(1) << 32) : (longint'(1) << 32) - 1;
    end
    if (shift >= 0) begin
      whole = exact_t'(magnitude) << shift;
      inexact = 1'b0;
    end
    else begin
      whole = exact_t'(magnitude) >> -shift;
      inexact = (whole << -shift) != exact_t'(magnitude);
    end
    if (!sign) begin
      return (whole > exact_t'(32'hffffffff)) ? 64'hffffffff : longint'(whole);
    end
    whole = whole + exact_t'(inexact);
    return (whole > (exact_t'(1) << 32)) ? -(longint'(1) << 32) : -longint'(whole);
  endfunction

  // Probability from the table package
  function automatic logic [31:0] ref_exp2(input logic [31:0] scale, s, l);
    logic [23:0] sig_scale;
    logic [23:0] sig_s;
    logic [23:0] sig_l;
    int          lsb_scale;
    int          lsb_s;
    int          lsb_l;
    longint      x;
    longint      n;
    logic [23:0] f;
    longint      m;

    if (scale[30:23] == 8'hff || s[30:23] == 8'hff || l[30:23] == 8'hff) begin
      return 32'h7fc00000;
    end
    ref_fp32(scale, sig_scale, lsb_scale);
    ref_fp32(s, sig_s, lsb_s);
    ref_fp32(l, sig_l, lsb_l);

    x = ref_fixed(scale[31] ^ s[31], 48'(sig_scale) * 48'(sig_s), lsb_scale + lsb_s)
      - ref_fixed(l[31], 48'(sig_l), lsb_l);
    if (x < -(longint'(1) << 32)) begin
      x = -(longint'(1) << 32);
    end
    if (x > (longint'(1) << 32) - 1) begin
      x = (longint'(1) << 32) - 1;
    end

    n = x >>> 24;
    f = x[23:0];
    m = longint'(EXP2_T0[f[23:18]]) + ((longint'(EXP2_T1[f[23:18]]) * longint'(f[17:6])) >> 12);
    if (n > 127) begin
      return 32'h7f800000;
    end
    if (n < -126) begin
      return 32'd0;
    end
    return {1'b0, 8'(n + 127), m[22:0]};
  endfunction

  // Stochastic-rounding accumulate of running + factor * element
  function automatic logic [15:0] ref_sr(input logic [15:0] running, factor, input logic [7:0] element,
                                         input logic [7:0] draw);
    logic        nan_p;
    logic        inf_a;
    logic        inf_p;
    logic        sign_p;
    longint      units;
    logic [7:0]  sig_factor;
    int          lsb_factor;
    exact_t      mag_a;
    exact_t      mag_p;
    exact_t      sum;
    logic        sign;
    int          top;
    int          exponent;
    logic [16:0] quotient;
    logic [8:0]  kept;

    // Special operands
    units = ref_e4m3(element);
    sign_p = factor[15] ^ element[7];
    inf_a = running[14:0] == 15'h7f80;
    inf_p = factor[14:0] == 15'h7f80 && units != 0;
    nan_p = element[6:0] == 7'h7f || (factor[14:7] == 8'hff && factor[6:0] != 0)
            || (factor[14:0] == 15'h7f80 && units == 0);
    if ((running[14:7] == 8'hff && !inf_a) || nan_p || (inf_a && inf_p && running[15] != sign_p)) begin
      return 16'h7fc0;
    end
    if (inf_a) begin
      return running;
    end
    if (inf_p) begin
      return {sign_p, 15'h7f80};
    end

    // Exact sum, subnormal running value as zero, subnormal factor kept
    mag_a = '0;
    if (running[14:7] != 0) begin
      mag_a = exact_t'({1'b1, running[6:0]}) << (int'(running[14:7]) - 134 + REF_LSB);
    end
    sig_factor = (factor[14:7] == 0) ? {1'b0, factor[6:0]} : {1'b1, factor[6:0]};
    lsb_factor = (factor[14:7] == 0) ? -133 : int'(factor[14:7]) - 134;
    mag_p = exact_t'(64'(sig_factor) * 64'(units < 0 ? -units : units)) << (lsb_factor - 9 + REF_LSB);
    if (running[15] == sign_p) begin
      sign = sign_p;
      sum = mag_a + mag_p;
    end
    else if (mag_a >= mag_p) begin
      sign = running[15];
      sum = mag_a - mag_p;
    end
    else begin
      sign = sign_p;
      sum = mag_p - mag_a;
    end
    if (sum == 0) begin
      return 16'd0;
    end

    // Q, then M = floor((Q + d) / 2^8)
    top = -1;
    for (int position = REF_WIDTH - 1; position >= 0; position--) begin
      if (top < 0 && sum[position]) begin
        top = position;
      end
    end
    exponent = top - REF_LSB;
    quotient = 17'(sum >> (top - 15)) + 17'(draw);
    kept = quotient[16:8];
    if (kept == 9'd256) begin
      kept = 9'd128;
      exponent++;
    end
    if (exponent < -126) begin
      return 16'd0;
    end
    if (exponent > 127) begin
      return {sign, 15'h7f80};
    end
    return {sign, 8'(exponent + 127), kept[6:0]};
  endfunction

  // Threefry-2x32 with 20 rounds, as {x1, x0}
  function automatic logic [63:0] ref_threefry(input logic [31:0] counter0, counter1, key0, key1);
    int          rotation [8] = '{13, 15, 26, 6, 17, 29, 16, 24};
    logic [31:0] words [3];
    logic [31:0] x0;
    logic [31:0] x1;

    words = '{key0, key1, 32'h1bd11bda ^ key0 ^ key1};
    x0 = counter0 + key0;
    x1 = counter1 + key1;
    for (int block = 1; block <= 5; block++) begin
      for (int step = 0; step < 4; step++) begin
        x0 = x0 + x1;
        x1 = {x1, x1} >> (32 - rotation[4*((block - 1) % 2) + step]);
        x1 = x1 ^ x0;
      end
      x0 = x0 + words[block % 3];
      x1 = x1 + words[(block + 1) % 3] + 32'(block);
    end
    return {x1, x0};
  endfunction

  function automatic logic [7:0] ref_mask_draw(input pass_params_t p, input int position, input int key);
    logic [15:0] row;
    logic [31:0] index;
    logic [63:0] draws;

    row = p.row_base + 16'(position);
    index = p.key_base + 32'(key);
    draws = ref_threefry({1'b0, p.head, row}, index >> 3, p.seed_lo, p.seed_hi);
    return draws[8*index[2:0] +: 8];
  endfunction

  function automatic logic [63:0] ref_round_draws(input pass_params_t p, input int position,
                                                  input int key, input int chunk);
    logic [15:0] row;
    logic [31:0] index;

    row = p.row_base + 16'(position);
    index = p.key_base + 32'(key);
    return ref_threefry({1'b1, p.head, row}, {index[27:0], 4'(chunk)}, p.seed_lo, p.seed_hi);
  endfunction

  // dS and p' of one row and key, kept when the draw is at most the threshold
  function automatic void ref_scalar(input pass_params_t p, input int position, input int key,
                                     input logic [511:0] q, dout, k, v, input logic [31:0] l, d,
                                     output logic [15:0] ds, output logic [15:0] pp);
    logic [31:0] probability;
    logic [31:0] dp_kept;
    logic [31:0] difference;

    ds = 16'd0;
    pp = 16'd0;
    if (position >= int'(p.rows)) begin
      return;
    end

    probability = ref_exp2(p.scale, ref_dot(q, k), l);
    dp_kept = 32'd0;
    if (ref_mask_draw(p, position, key) <= p.threshold) begin
      dp_kept = ref_mul(ref_dot(dout, v), p.factor, 24);
      pp = ref_mul(probability, p.factor, 8) >> 16;
    end
    difference = ref_add(dp_kept, d ^ 32'h80000000);
    ds = ref_mul(probability, difference, 8) >> 16;
  endfunction

  // ===========================================================================
  // Threefry and draws
  // ===========================================================================

  task automatic test_threefry();
    pass_params_t p;

    check("threefry zero", threefry2x32_20(32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000),
          64'h99ba4efe_6b200159);
    check("threefry ones", threefry2x32_20(32'hffffffff, 32'hffffffff, 32'hffffffff, 32'hffffffff),
          64'hbb002be7_1cb996fc);
    check("threefry pi", threefry2x32_20(32'h243f6a88, 32'h85a308d3, 32'h13198a2e, 32'h03707344),
          64'h483df7a0_c4923a9c);

    check("reference threefry zero", ref_threefry(32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000),
          64'h99ba4efe_6b200159);
    check("reference threefry ones", ref_threefry(32'hffffffff, 32'hffffffff, 32'hffffffff, 32'hffffffff),
          64'hbb002be7_1cb996fc);
    check("reference threefry pi", ref_threefry(32'h243f6a88, 32'h85a308d3, 32'h13198a2e, 32'h03707344),
          64'h483df7a0_c4923a9c);

    // Counter (0, 0) and key (0, 0): bytes of the first vector, x0 first
    p = params(32'h3f800000, 32'h3f800000, 8'd0, 32'd0, 32'd0, 15'd0, 16'd0, 32'd0, 4'd12);
    check("mask key 0", mask_draw(p, 0, 0), 8'h59);
    check("mask key 1", mask_draw(p, 0, 1), 8'h01);
    check("mask key 3", mask_draw(p, 0, 3), 8'h6b);
    check("mask key 4", mask_draw(p, 0, 4), 8'hfe);
    check("mask key 7", mask_draw(p, 0, 7), 8'h99);

    // Counter and key of all ones: the second vector
    p = params(32'h3f800000, 32'h3f800000, 8'd0, 32'hffffffff, 32'hffffffff, 15'h7fff, 16'hffff,
               32'hfffffff8, 4'd12);
    check("round draws ones", round_draws(p, 0, 7, 15), 64'hbb002be7_1cb996fc);

    // Wrapping rows and keys
    p = params(32'h3f800000, 32'h3f800000, 8'd0, 32'h13198a2e, 32'h03707344, 15'h243f, 16'h6a88,
               32'hfffffff8, 4'd12);
    check("mask wrap 0", mask_draw(p, 0, 0), 8'hf4);
    check("mask wrap 13", mask_draw(p, 3, 13), 8'h4d);
    check("round draws 0", round_draws(p, 0, 0, 0), 64'hec8f41e3_a90ecbfe);
    check("round draws 10", round_draws(p, 5, 10, 15), 64'ha5e8d403_484990a9);
    p.row_base = 16'hfffe;
    check("mask row wrap", mask_draw(p, 2, 9), 8'hc0);
    check("round row wrap", round_draws(p, 2, 9, 3), 64'h97362c88_37da042b);
  endtask

  // ===========================================================================
  // Dot products
  // ===========================================================================

  task automatic test_dot();
    logic [511:0] a;
    logic [511:0] b;

    check("dot 448 x 448", dot_fp32(fill(8'h7e), fill(8'h7e)), 32'h4b440000);
    check("dot -448 x 448", dot_fp32(fill(8'hfe), fill(8'h7e)), 32'hcb440000);

    // 62 products of 448 x 448 plus 1.5, a tie rounded up to even
    a = fill(8'h7e);
    b = fill(8'h7e);
    a[8*62 +: 16] = 16'h3838;
    b[8*62 +: 16] = 16'h3038;
    check("dot tie up", dot_fp32(a, b), 32'h4b3de002);

    // 62 products plus 0.5, a tie kept at even
    a[8*62 +: 8] = 8'h00;
    check("dot tie down", dot_fp32(a, b), 32'h4b3de000);

    // Smallest product, 2^-9 x 2^-9
    a = '0;
    b = '0;
    a[7:0] = 8'h01;
    b[7:0] = 8'h01;
    check("dot smallest", dot_fp32(a, b), 32'h36800000);

    // 1 - 1 gives +0
    a[15:0] = 16'hb838;
    b[15:0] = 16'h3838;
    check("dot zero", dot_fp32(a, b), 32'h00000000);

    // NaN operands
    a = fill(8'h7e);
    a[8*17 +: 8] = 8'h7f;
    check("dot nan a", dot_fp32(a, fill(8'h00)), 32'h7fc00000);
    b = fill(8'h38);
    b[8*63 +: 8] = 8'hff;
    check("dot nan b", dot_fp32(fill(8'h38), b), 32'h7fc00000);
  endtask

  // ===========================================================================
  // Probability
  // ===========================================================================

  task automatic test_exp2();
    // The model's own table against the RTL package
    for (int index = 0; index < 64; index++) begin
      check($sformatf("table T0[%0d]", index), exp2_t0(index), EXP2_T0[index]);
      check($sformatf("table T1[%0d]", index), exp2_t0(index + 1) - exp2_t0(index), EXP2_T1[index]);
    end

    check("exp2 x = 0", exp2_p(32'h3f800000, 32'h00000000, 32'h00000000), 32'h3f800000);
    check("exp2 s = -1", exp2_p(32'h3f800000, 32'hbf800000, 32'h00000000), 32'h3f000000);
    check("exp2 L = 1", exp2_p(32'h3f800000, 32'h00000000, 32'h3f800000), 32'h3f000000);
    check("exp2 x = 0.5", exp2_p(32'h3f800000, 32'h3f000000, 32'h00000000), 32'h3fb504f3);

    // i = 0, r = 2048: T0[0] + T1[0] / 2
    check("exp2 interpolation", exp2_p(32'h3f800000, 32'h3c000000, 32'h00000000), 32'h3f80b269);

    // x = -2^-30 floors to -2^-24: i = 63, r = 4095, n = -1
    check("exp2 floor", exp2_p(32'h3f800000, 32'hb0800000, 32'h00000000), 32'h3f7fffd3);

    // 0.1 * 10 lies above 1 by 2^-26, floored away
    check("exp2 product", exp2_p(32'h3dcccccd, 32'h41200000, 32'h00000000), 32'h40000000);

    // Negative subnormal s is -0, not a negative tiny value
    check("exp2 subnormal", exp2_p(32'h3f800000, 32'h80000001, 32'h00000000), 32'h3f800000);

    // Saturation
    check("exp2 a high", exp2_p(32'h71800000, 32'h3f800000, 32'h00000000), 32'h7f800000);
    check("exp2 a low", exp2_p(32'h71800000, 32'hbf800000, 32'h00000000), 32'h00000000);
    check("exp2 x high", exp2_p(32'h3f800000, 32'h43480000, 32'hc3480000), 32'h7f800000);
    check("exp2 x low", exp2_p(32'h3f800000, 32'hc3480000, 32'h43480000), 32'h00000000);

    // Exponent limits
    check("exp2 n = 128", exp2_p(32'h3f800000, 32'h43000000, 32'h00000000), 32'h7f800000);
    check("exp2 n = 127", exp2_p(32'h3f800000, 32'h42ff0000, 32'h00000000), 32'h7f3504f3);
    check("exp2 n = -126", exp2_p(32'h3f800000, 32'hc2fc0000, 32'h00000000), 32'h00800000);
    check("exp2 x = -126.5", exp2_p(32'h3f800000, 32'hc2fd0000, 32'h00000000), 32'h00000000);
    check("exp2 n = -127", exp2_p(32'h3f800000, 32'hc2fe0000, 32'h00000000), 32'h00000000);

    // Special inputs
    check("exp2 nan scale", exp2_p(32'h7fc00000, 32'h00000000, 32'h00000000), 32'h7fc00000);
    check("exp2 nan s", exp2_p(32'h3f800000, 32'hffc00001, 32'h00000000), 32'h7fc00000);
    check("exp2 inf s", exp2_p(32'h3f800000, 32'h7f800000, 32'h00000000), 32'h7fc00000);
    check("exp2 inf L", exp2_p(32'h3f800000, 32'h00000000, 32'hff800000), 32'h7fc00000);
    check("exp2 inf scale", exp2_p(32'hff800000, 32'h00000000, 32'h00000000), 32'h7fc00000);
  endtask

  // ===========================================================================
  // FP32 and BF16 operations
  // ===========================================================================

  task automatic test_fp32_mul();
    check("mul 1.5 x 1.5", fp32_mul(32'h3fc00000, 32'h3fc00000), 32'h40100000);
    check("mul tie up", fp32_mul(32'h3f800001, 32'h3fc00000), 32'h3fc00002);
    check("mul tie down", fp32_mul(32'h3f800003, 32'h3fc00000), 32'h3fc00004);
    check("mul flush", fp32_mul(32'h1f800000, 32'h20000000), 32'h00000000);
    check("mul flush negative", fp32_mul(32'h9f800000, 32'h20000000), 32'h80000000);
    check("mul flush below 2^-126", fp32_mul(32'h1fffffff, 32'h20000000), 32'h00000000);
    check("mul overflow", fp32_mul(32'h7f000000, 32'h40000000), 32'h7f800000);
    check("mul rounds to 2^128", fp32_mul(32'h7f7fffff, 32'h3f800001), 32'h7f800000);
    check("mul nan", fp32_mul(32'h7fc00000, 32'h3f800000), 32'h7fc00000);
    check("mul inf x 0", fp32_mul(32'h7f800000, 32'h00000000), 32'h7fc00000);
    check("mul inf x subnormal", fp32_mul(32'h7f800000, 32'h00000001), 32'h7fc00000);
    check("mul -inf x 2", fp32_mul(32'hff800000, 32'h40000000), 32'hff800000);
    check("mul subnormal x -1", fp32_mul(32'h00000001, 32'hbf800000), 32'h80000000);
  endtask

  task automatic test_fp32_add();
    check("add 1 + 1", fp32_add(32'h3f800000, 32'h3f800000), 32'h40000000);
    check("add tie down", fp32_add(32'h3f800000, 32'h33800000), 32'h3f800000);
    check("add tie up", fp32_add(32'h3f800001, 32'h33800000), 32'h3f800002);
    check("add above tie", fp32_add(32'h3f800000, 32'h33800001), 32'h3f800001);
    check("add cancel", fp32_add(32'h3f800000, 32'hbf7fffff), 32'h33800000);
    check("add flush", fp32_add(32'h00c00000, 32'h80800000), 32'h00000000);
    check("add flush negative", fp32_add(32'h00800000, 32'h80c00000), 32'h80000000);
    check("add -0 + -0", fp32_add(32'h80000000, 32'h80000000), 32'h80000000);
    check("add +0 + -0", fp32_add(32'h00000000, 32'h80000000), 32'h00000000);
    check("add 1 - 1", fp32_add(32'h3f800000, 32'hbf800000), 32'h00000000);
    check("add -1 + 1", fp32_add(32'hbf800000, 32'h3f800000), 32'h00000000);
    check("add -subnormal + -0", fp32_add(32'h80000001, 32'h80000000), 32'h80000000);
    check("add subnormal + 1", fp32_add(32'h80000001, 32'h3f800000), 32'h3f800000);
    check("add inf - inf", fp32_add(32'h7f800000, 32'hff800000), 32'h7fc00000);
    check("add inf + inf", fp32_add(32'h7f800000, 32'h7f800000), 32'h7f800000);
    check("add inf + 1", fp32_add(32'h7f800000, 32'h3f800000), 32'h7f800000);
    check("add -inf + nan", fp32_add(32'hff800000, 32'h7fc00000), 32'h7fc00000);
    check("add overflow", fp32_add(32'h7f7fffff, 32'h7f7fffff), 32'h7f800000);
    check("add tie to 2^128", fp32_add(32'h7f7fffff, 32'h73000000), 32'h7f800000);
    check("add tie below max", fp32_add(32'h7f7ffffe, 32'h73000000), 32'h7f7ffffe);
  endtask

  task automatic test_bf16_mul();
    check("bf16 1 x 1", bf16_mul(32'h3f800000, 32'h3f800000), 16'h3f80);
    check("bf16 tie down", bf16_mul(32'h3f808000, 32'h3f800000), 16'h3f80);
    check("bf16 tie up", bf16_mul(32'h3f818000, 32'h3f800000), 16'h3f82);
    check("bf16 above tie", bf16_mul(32'h3f808001, 32'h3f800000), 16'h3f81);
    check("bf16 3 x 1/3", bf16_mul(32'h40400000, 32'h3eaaaaab), 16'h3f80);
    check("bf16 flush", bf16_mul(32'h1f800000, 32'h20000000), 16'h0000);
    check("bf16 flush negative", bf16_mul(32'h9f800000, 32'h20000000), 16'h8000);
    check("bf16 flush below 2^-126", bf16_mul(32'h1fffffff, 32'h20000000), 16'h0000);
    check("bf16 rounds to 2^128", bf16_mul(32'h7f7fffff, 32'h3f800000), 16'h7f80);
    check("bf16 nan", bf16_mul(32'h7fc00000, 32'h3f800000), 16'h7fc0);
    check("bf16 inf x 0", bf16_mul(32'h7f800000, 32'h00000000), 16'h7fc0);
    check("bf16 -inf x 2", bf16_mul(32'hff800000, 32'h40000000), 16'hff80);
  endtask

  // ===========================================================================
  // Stochastic-rounding accumulate
  // ===========================================================================

  task automatic test_sr_accumulate();
    // 1 + 2^-9: the low byte of Q is 0x40
    check("sr draw 0", sr_accumulate(16'h3f80, 16'h3f80, 8'h01, 8'd0), 16'h3f80);
    check("sr draw 255", sr_accumulate(16'h3f80, 16'h3f80, 8'h01, 8'd255), 16'h3f81);
    check("sr draw 191", sr_accumulate(16'h3f80, 16'h3f80, 8'h01, 8'd191), 16'h3f80);
    check("sr draw 192", sr_accumulate(16'h3f80, 16'h3f80, 8'h01, 8'd192), 16'h3f81);

    // 1 + 2^-15 sets the last bit of Q, 1 + 2^-16 none
    check("sr last bit of Q", sr_accumulate(16'h3f80, 16'h3c80, 8'h01, 8'd255), 16'h3f81);
    check("sr below Q", sr_accumulate(16'h3f80, 16'h3c00, 8'h01, 8'd255), 16'h3f80);

    // (2 - 2^-7) + 2^-8 carries into the next binade
    check("sr carry", sr_accumulate(16'h3fff, 16'h3f80, 8'h02, 8'd128), 16'h4000);
    check("sr no carry", sr_accumulate(16'h3fff, 16'h3f80, 8'h02, 8'd127), 16'h3fff);

    // 1 - 2^-20: the sticky bit borrows, Q = 0xffff
    check("sr borrow", sr_accumulate(16'h3f80, 16'hba00, 8'h01, 8'd0), 16'h3f7f);
    check("sr borrow draw 1", sr_accumulate(16'h3f80, 16'hba00, 8'h01, 8'd1), 16'h3f80);

    // Subnormal running values
    check("sr subnormal a", sr_accumulate(16'h0040, 16'h3f80, 8'h38, 8'd0), 16'h3f80);
    check("sr subnormal a + 0", sr_accumulate(16'h0001, 16'h0000, 8'h00, 8'd255), 16'h0000);
    check("sr subnormal a + 2^-126", sr_accumulate(16'h0040, 16'h0080, 8'h38, 8'd0), 16'h0080);

    // Results below 2^-126
    check("sr flush", sr_accumulate(16'h0080, 16'h8080, 8'h30, 8'd255), 16'h0000);
    check("sr flush negative", sr_accumulate(16'h8080, 16'h0080, 8'h30, 8'd255), 16'h0000);
    check("sr round to 2^-126", sr_accumulate(16'h0080, 16'h8080, 8'h01, 8'd128), 16'h0080);
    check("sr stay below 2^-126", sr_accumulate(16'h0080, 16'h8080, 8'h01, 8'd127), 16'h0000);

    // Overflow
    check("sr overflow", sr_accumulate(16'h7f7f, 16'h7b80, 8'h38, 8'd0), 16'h7f80);
    check("sr round to 2^128", sr_accumulate(16'h7f7f, 16'h7780, 8'h38, 8'd255), 16'h7f80);
    check("sr stay below 2^128", sr_accumulate(16'h7f7f, 16'h7780, 8'h38, 8'd254), 16'h7f7f);

    // Zeros and signs
    check("sr exact zero", sr_accumulate(16'h3f80, 16'hbf80, 8'h38, 8'd0), 16'h0000);
    check("sr -0 + -0", sr_accumulate(16'h8000, 16'h8000, 8'h80, 8'd0), 16'h0000);
    check("sr -1 + -0", sr_accumulate(16'hbf80, 16'h3f80, 8'h80, 8'd0), 16'hbf80);
    check("sr -448", sr_accumulate(16'h0000, 16'h3f80, 8'hfe, 8'd0), 16'hc3e0);
    check("sr subnormal factor", sr_accumulate(16'h0000, 16'h0040, 8'h7e, 8'd0), 16'h0460);

    // NaN and infinity
    check("sr nan a", sr_accumulate(16'h7fc1, 16'h3f80, 8'h38, 8'd0), 16'h7fc0);
    check("sr nan element", sr_accumulate(16'h3f80, 16'h3f80, 8'h7f, 8'd0), 16'h7fc0);
    check("sr -nan element", sr_accumulate(16'h3f80, 16'h3f80, 8'hff, 8'd0), 16'h7fc0);
    check("sr inf x 0", sr_accumulate(16'h3f80, 16'h7f80, 8'h00, 8'd0), 16'h7fc0);
    check("sr inf - inf", sr_accumulate(16'h7f80, 16'hff80, 8'h38, 8'd0), 16'h7fc0);
    check("sr inf a", sr_accumulate(16'h7f80, 16'h3f80, 8'h38, 8'd0), 16'h7f80);
    check("sr inf P", sr_accumulate(16'hbf80, 16'h7f80, 8'h38, 8'd0), 16'h7f80);
    check("sr -inf P", sr_accumulate(16'hbf80, 16'h7f80, 8'hb8, 8'd0), 16'hff80);
  endtask

  // ===========================================================================
  // Scalar unit
  // ===========================================================================

  task automatic test_scalar();
    pass_params_t p;
    logic [15:0] ds;
    logic [15:0] pp;

    // p = 1, dp = 3, D = 1, DROP_FACTOR = 2: t = 6 - 1
    p = params(32'h3f800000, 32'h40000000, 8'd0, 32'd0, 32'd0, 15'd0, 16'd0, 32'd0, 4'd3);
    scalar(p, 0, 32'h00000000, 32'h40400000, 32'h00000000, 32'h3f800000, 1'b1, ds, pp);
    check("scalar kept ds", ds, 16'h40a0);
    check("scalar kept p'", pp, 16'h4000);
    scalar(p, 2, 32'h00000000, 32'h40400000, 32'h00000000, 32'h3f800000, 1'b0, ds, pp);
    check("scalar dropped ds", ds, 16'hbf80);
    check("scalar dropped p'", pp, 16'h0000);
    scalar(p, 3, 32'h00000000, 32'h40400000, 32'h00000000, 32'h3f800000, 1'b1, ds, pp);
    check("scalar no row ds", ds, 16'h0000);
    check("scalar no row p'", pp, 16'h0000);

    // p = 2, dp = 0.5, D = 0.25, DROP_FACTOR = 1
    p.factor = 32'h3f800000;
    scalar(p, 1, 32'h3f800000, 32'h3f000000, 32'h00000000, 32'h3e800000, 1'b1, ds, pp);
    check("scalar p = 2 ds", ds, 16'h3f00);
    check("scalar p = 2 p'", pp, 16'h4000);

    // NaN D reaches dS only
    scalar(p, 1, 32'h3f800000, 32'h3f000000, 32'h00000000, 32'h7fc00000, 1'b1, ds, pp);
    check("scalar nan D ds", ds, 16'h7fc0);
    check("scalar nan D p'", pp, 16'h4000);
  endtask

  // ===========================================================================
  // Pass model
  // ===========================================================================

  task automatic test_pass_model();
    pass_params_t   p;
    attn_pass_model model;
    logic [511:0]   row;

    // Row beats
    p = params(32'h3f800000, 32'h3f800000, 8'd0, 32'd0, 32'd0, 15'd0, 16'd0, 32'd0, 4'd2);
    model = new(p);
    for (int e = 0; e < 64; e++) begin
      row[8*e +: 8] = 8'(e);
    end
    model.set_row(4, row, ~row, 32'h11223344, 32'h55667788);
    check("row beat 0", model.row_beat(4, 0), 64'h07060504_03020100);
    check("row beat 7", model.row_beat(4, 7), 64'h3f3e3d3c_3b3a3938);
    check("row beat 9", model.row_beat(4, 9), 64'hf0f1f2f3_f4f5f6f7);
    check("row beat 16", model.row_beat(4, 16), 64'h55667788_11223344);

    // Two rows of ones with p = 1 and dS = 1 at threshold 255: every element gains 2
    p.threshold = 8'd255;
    model = new(p);
    model.set_row(0, fill(8'h38), fill(8'h38), 32'h00000000, 32'hbf800000);
    model.set_row(1, fill(8'h38), fill(8'h38), 32'h00000000, 32'hbf800000);
    model.set_key(0, fill(8'h00), fill(8'h00));
    check("model ds 0", model.ds(0, 0), 16'h3f80);
    check("model ds 1", model.ds(0, 1), 16'h3f80);
    check("model ds 2", model.ds(0, 2), 16'h0000);
    check("model ds 11", model.ds(0, 11), 16'h0000);
    check("model acc zero", model.acc_out(0, 5, 128'd0), {8{16'h4000}});
    check("model acc from 1", model.acc_out(0, 15, {8{16'h3f80}}), {8{16'h4040}});

    // Draw 0x59 at position 0 and key 0: kept at 0x59 and 255, dropped at 0x58 and 0
    p = params(32'h3f800000, 32'h3f800000, 8'h59, 32'd0, 32'd0, 15'd0, 16'd0, 32'd0, 4'd1);
    foreach (EDGE_THRESHOLDS[index]) begin
      p.threshold = EDGE_THRESHOLDS[index];
      model = new(p);
      model.set_row(0, fill(8'h38), fill(8'h38), 32'h00000000, 32'hbf800000);
      model.set_key(0, fill(8'h00), fill(8'h00));
      check($sformatf("threshold %02h ds", p.threshold), model.ds(0, 0), 16'h3f80);
      check($sformatf("threshold %02h p'", p.threshold), model.pp(0, 0),
            EDGE_KEPT[index] ? 16'h3f80 : 16'h0000);
      check($sformatf("threshold %02h acc", p.threshold), model.acc_out(0, 0, 128'd0),
            EDGE_KEPT[index] ? {8{16'h3f80}} : {{4{16'h0000}}, {4{16'h3f80}}});
    end

    // A zero row leaves a subnormal running value at +0 (threshold 0, element dropped)
    check("flush in pass", model.acc_out(0, 3, {8{16'h8001}}), {{4{16'h0000}}, {4{16'h3f80}}});
  endtask

  // ===========================================================================
  // Mixed pass against the reference calculation
  // ===========================================================================

  task automatic test_mixed_draws();
    pass_params_t p;

    p = params(32'h3fb8aa3b, 32'h3fa00000, 8'h00, 32'h13198a2e, 32'h03707344, 15'h243f, 16'h6a88,
               32'h00001000, 4'd11);
    for (int position = 0; position < 12; position++) begin
      check($sformatf("mixed draw %0d", position), mask_draw(p, position, 6), MIXED_DRAWS[position]);
      check($sformatf("reference draw %0d", position), ref_mask_draw(p, position, 6), MIXED_DRAWS[position]);
    end
  endtask

  task automatic test_mixed_pass(input logic [7:0] threshold, input int kept_expected);
    pass_params_t   p;
    attn_pass_model model;
    logic [511:0]   q [12];
    logic [511:0]   dout [12];
    logic [31:0]    l [12];
    logic [31:0]    d [12];
    logic [511:0]   k;
    logic [511:0]   v;
    logic [15:0]    ds [12];
    logic [15:0]    pp [12];
    logic [127:0]   acc;
    logic [63:0]    draws;
    logic [7:0]     q_element;
    logic [7:0]     do_element;
    int             kept;

    // Eleven rows of mixed signs, key 6
    p = params(32'h3fb8aa3b, 32'h3fa00000, threshold, 32'h13198a2e, 32'h03707344, 15'h243f, 16'h6a88,
               32'h00001000, 4'd11);
    model = new(p);
    for (int position = 0; position < 12; position++) begin
      for (int e = 0; e < 64; e++) begin
        q[position][8*e +: 8] = 8'((e * 37 + position * 11) % 48)
                                | (((e + position) % 3 == 0) ? 8'h80 : 8'h00);
      end
      dout[position] = q[position] ^ {64{8'h88}};
      l[position] = 32'h3f000000 + 32'(position << 20);
      d[position] = 32'hbe000000;
      model.set_row(position, q[position], dout[position], l[position], d[position]);
    end
    for (int e = 0; e < 64; e++) begin
      k[8*e +: 8] = 8'((e * 53 + 7) % 40) | ((e % 5 == 0) ? 8'h80 : 8'h00);
    end
    v = k ^ {64{8'h81}};
    model.set_key(6, k, v);

    // dS and p' of every position
    kept = 0;
    for (int position = 0; position < 12; position++) begin
      ref_scalar(p, position, 6, q[position], dout[position], k, v, l[position], d[position],
                 ds[position], pp[position]);
      kept += (position < int'(p.rows) && ref_mask_draw(p, position, 6) <= threshold);
      check($sformatf("mixed %02h ds %0d", threshold, position), model.ds(6, position), ds[position]);
      check($sformatf("mixed %02h p' %0d", threshold, position), model.pp(6, position), pp[position]);
    end
    check($sformatf("mixed %02h kept", threshold), kept, kept_expected);

    // Chunk 9 of dK and dV from a running value of mixed signs
    acc = 128'h3f80_bf80_4000_c000_3e80_be80_4100_c100;
    for (int position = 0; position < 12; position++) begin
      draws = ref_round_draws(p, position, 6, 9);
      for (int e = 0; e < 4; e++) begin
        q_element = (position < int'(p.rows)) ? q[position][8*(36 + e) +: 8] : 8'h00;
        do_element = (position < int'(p.rows)) ? dout[position][8*(36 + e) +: 8] : 8'h00;
        acc[16*e +: 16] = ref_sr(acc[16*e +: 16], ds[position], q_element, draws[8*e +: 8]);
        acc[64 + 16*e +: 16] = ref_sr(acc[64 + 16*e +: 16], pp[position], do_element, draws[32 + 8*e +: 8]);
      end
    end
    check($sformatf("mixed %02h acc", threshold),
          model.acc_out(6, 9, 128'h3f80_bf80_4000_c000_3e80_be80_4100_c100), acc);
  endtask

  initial begin
    test_threefry();
    test_dot();
    test_exp2();
    test_fp32_mul();
    test_fp32_add();
    test_bf16_mul();
    test_sr_accumulate();
    test_scalar();
    test_pass_model();
    test_mixed_draws();
    foreach (MIXED_THRESHOLDS[index]) begin
      test_mixed_pass(MIXED_THRESHOLDS[index], MIXED_KEPT[index]);
    end

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
