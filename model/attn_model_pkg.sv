// =============================================================================
// attn_model_pkg.sv      Reference model of attn_grad numerics
// =============================================================================

package attn_model_pkg;

  typedef struct packed {
    logic [31:0] scale;
    logic [31:0] factor;
    logic [7:0]  threshold;
    logic [31:0] seed_lo;
    logic [31:0] seed_hi;
    logic [14:0] head;
    logic [15:0] row_base;
    logic [31:0] key_base;
    logic [3:0]  rows;
    logic [15:0] keys;
  } pass_params_t;

  // ===========================================================================
  // Exact values
  // ===========================================================================

  // Magnitudes are integers in units of 2^-FRAC. Every operand and exact
  // result of the block lies between 2^-298 and 2^281, so nothing is lost.
  localparam int FRAC  = 300;
  localparam int WIDTH = 640;

  // The larger functions carry Verilator's no_inline_task comment, because
  // inlining them at every call multiplies a testbench's build time.

  typedef logic [WIDTH-1:0] wide_t;

  localparam logic [31:0] FP32_QNAN = 32'h7FC00000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  // Operand classes
  typedef enum logic [1:0] {
    FINITE,
    INFINITE,
    NOT_A_NUMBER
  } class_t;

  // Exact value of sig * 2^exponent
  function automatic wide_t to_wide(input logic [63:0] sig, input int exponent);
    wide_t value;
    value = wide_t'(sig);
    if (exponent + FRAC < 0) begin
      $fatal(1, "attn_model_pkg: exponent %0d below the exact range", exponent);
    end
    return value << (exponent + FRAC);
  endfunction

  function automatic int msb_of(input wide_t value);
    // verilator no_inline_task
    for (int word = WIDTH / 32 - 1; word >= 0; word--) begin
      if (value[32*word +: 32] != 0) begin
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
          if (value[32*word + bit_index]) begin
            return 32*word + bit_index;
          end
        end
      end
    end
    return -1;
  endfunction

  // Sum of two signed magnitudes, +0 for an exact zero
  function automatic void signed_add(input logic sign_a, input wide_t mag_a,
                                     input logic sign_b, input wide_t mag_b,
                                     output logic sign_sum, output wide_t mag_sum);
    // verilator no_inline_task
    if (sign_a == sign_b) begin
      sign_sum = sign_a;
      mag_sum  = mag_a + mag_b;
    end
    else if (mag_a >= mag_b) begin
      sign_sum = sign_a;
      mag_sum  = mag_a - mag_b;
    end
    else begin
      sign_sum = sign_b;
      mag_sum  = mag_b - mag_a;
    end
    if (mag_sum == 0) begin
      sign_sum = 1'b0;
    end
  endfunction

  // Round to nearest even with `precision` significand bits, as FP32 bits.
  // Magnitudes below 2^-126 give a signed zero, 2^128 and above give infinity.
  function automatic logic [31:0] round_nearest(input logic sign, input wide_t magnitude,
                                                input int precision);
    // verilator no_inline_task
    int          top;
    int          exponent;
    int          shift;
    wide_t       kept;
    wide_t       below;
    wide_t       half;
    logic        round_up;
    logic [22:0] mantissa;

    top = msb_of(magnitude);
    exponent = top - FRAC;
    if (top < 0 || exponent < -126) begin
      return {sign, 31'd0};
    end

    shift = top - (precision - 1);
    kept  = magnitude >> shift;
    below = magnitude - (kept << shift);
    half  = wide_t'(1) << (shift - 1);
    round_up = (below > half) || (below == half && kept[0]);
    kept = kept + wide_t'(round_up);
    if (kept == (wide_t'(1) << precision)) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end

    if (exponent > 127) begin
      return {sign, 8'hFF, 23'd0};
    end
    mantissa = 23'(kept);
    mantissa = mantissa << (24 - precision);
    return {sign, 8'(exponent + 127), mantissa};
  endfunction

  // ===========================================================================
  // Format decoding
  // ===========================================================================

  // FP32 as sig * 2^exponent, with subnormals read as zero of the same sign
  function automatic void fp32_unpack(input logic [31:0] value, output logic sign,
                                      output class_t kind, output logic [23:0] sig,
                                      output int exponent);
    sign = value[31];
    kind = FINITE;
    sig = '0;
    exponent = 0;
    if (value[30:23] == 8'hFF) begin
      kind = (value[22:0] == 0) ? INFINITE : NOT_A_NUMBER;
    end
    else if (value[30:23] != 0) begin
      sig = {1'b1, value[22:0]};
      exponent = int'(value[30:23]) - 150;
    end
  endfunction

  // BF16 as sig * 2^exponent, with subnormals kept exact
  function automatic void bf16_unpack(input logic [15:0] value, output logic sign,
                                      output class_t kind, output logic [7:0] sig,
                                      output int exponent);
    sign = value[15];
    kind = FINITE;
    sig = '0;
    exponent = 0;
    if (value[14:7] == 8'hFF) begin
      kind = (value[6:0] == 0) ? INFINITE : NOT_A_NUMBER;
    end
    else if (value[14:7] == 0) begin
      sig = {1'b0, value[6:0]};
      exponent = -133;
    end
    else begin
      sig = {1'b1, value[6:0]};
      exponent = int'(value[14:7]) - 134;
    end
  endfunction

  // E4M3 as a signed integer in units of 2^-9
  function automatic logic e4m3_is_nan(input logic [7:0] value);
    return value[6:0] == 7'h7F;
  endfunction

  function automatic longint e4m3_units(input logic [7:0] value);
    longint magnitude;
    if (value[6:3] == 0) begin
      magnitude = longint'(value[2:0]);
    end
    else begin
      magnitude = longint'({1'b1, value[2:0]}) << (int'(value[6:3]) - 1);
    end
    return value[7] ? -magnitude : magnitude;
  endfunction

  // ===========================================================================
  // Threefry-2x32-20
  // ===========================================================================

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [63:0] threefry2x32_20(input logic [31:0] ctr0, ctr1, key0, key1);
    // verilator no_inline_task
    int rotation [8] = '{13, 15, 26, 6, 17, 29, 16, 24};
    logic [31:0] schedule [3];
    logic [31:0] x0;
    logic [31:0] x1;

    schedule[0] = key0;
    schedule[1] = key1;
    schedule[2] = 32'h1BD11BDA ^ key0 ^ key1;

    x0 = ctr0 + schedule[0];
    x1 = ctr1 + schedule[1];
    for (int round = 0; round < 20; round++) begin
      x0 = x0 + x1;
      x1 = rotate_left(x1, rotation[round % 8]);
      x1 = x1 ^ x0;

      // Key injection after every fourth round
      if (round % 4 == 3) begin
        int injection;
        injection = (round + 1) / 4;
        x0 = x0 + schedule[injection % 3];
        x1 = x1 + schedule[(injection + 1) % 3] + 32'(injection);
      end
    end
    return {x1, x0};
  endfunction

  // ===========================================================================
  // FP32 and BF16 arithmetic
  // ===========================================================================

  function automatic logic [31:0] fp32_mul(input logic [31:0] a, b);
    // verilator no_inline_task
    logic        sign_a;
    logic        sign_b;
    class_t      kind_a;
    class_t      kind_b;
    logic [23:0] sig_a;
    logic [23:0] sig_b;
    int          exp_a;
    int          exp_b;
    logic        sign;

    fp32_unpack(a, sign_a, kind_a, sig_a, exp_a);
    fp32_unpack(b, sign_b, kind_b, sig_b, exp_b);
    sign = sign_a ^ sign_b;

    if (kind_a == NOT_A_NUMBER || kind_b == NOT_A_NUMBER) begin
      return FP32_QNAN;
    end
    if (kind_a == INFINITE || kind_b == INFINITE) begin
      if ((kind_a == FINITE && sig_a == 0) || (kind_b == FINITE && sig_b == 0)) begin
        return FP32_QNAN;
      end
      return {sign, 8'hFF, 23'd0};
    end
    if (sig_a == 0 || sig_b == 0) begin
      return {sign, 31'd0};
    end

    return round_nearest(sign, to_wide(64'(sig_a) * 64'(sig_b), exp_a + exp_b), 24);
  endfunction

  function automatic logic [15:0] bf16_mul(input logic [31:0] a, b);
    // verilator no_inline_task
    logic        sign_a;
    logic        sign_b;
    class_t      kind_a;
    class_t      kind_b;
    logic [23:0] sig_a;
    logic [23:0] sig_b;
    int          exp_a;
    int          exp_b;
    logic        sign;
    logic [31:0] rounded;

    fp32_unpack(a, sign_a, kind_a, sig_a, exp_a);
    fp32_unpack(b, sign_b, kind_b, sig_b, exp_b);
    sign = sign_a ^ sign_b;

    if (kind_a == NOT_A_NUMBER || kind_b == NOT_A_NUMBER) begin
      return BF16_QNAN;
    end
    if (kind_a == INFINITE || kind_b == INFINITE) begin
      if ((kind_a == FINITE && sig_a == 0) || (kind_b == FINITE && sig_b == 0)) begin
        return BF16_QNAN;
      end
      return {sign, 8'hFF, 7'd0};
    end
    if (sig_a == 0 || sig_b == 0) begin
      return {sign, 15'd0};
    end

    rounded = round_nearest(sign, to_wide(64'(sig_a) * 64'(sig_b), exp_a + exp_b), 8);
    return rounded[31:16];
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, b);
    // verilator no_inline_task
    logic        sign_a;
    logic        sign_b;
    class_t      kind_a;
    class_t      kind_b;
    logic [23:0] sig_a;
    logic [23:0] sig_b;
    int          exp_a;
    int          exp_b;
    logic        sign;
    wide_t       magnitude;

    fp32_unpack(a, sign_a, kind_a, sig_a, exp_a);
    fp32_unpack(b, sign_b, kind_b, sig_b, exp_b);

    if (kind_a == NOT_A_NUMBER || kind_b == NOT_A_NUMBER) begin
      return FP32_QNAN;
    end
    if (kind_a == INFINITE && kind_b == INFINITE && sign_a != sign_b) begin
      return FP32_QNAN;
    end
    if (kind_a == INFINITE) begin
      return {sign_a, 8'hFF, 23'd0};
    end
    if (kind_b == INFINITE) begin
      return {sign_b, 8'hFF, 23'd0};
    end

    // Zero sums
    if (sig_a == 0 && sig_b == 0) begin
      return {sign_a & sign_b, 31'd0};
    end
    signed_add(sign_a, to_wide(64'(sig_a), exp_a), sign_b, to_wide(64'(sig_b), exp_b), sign, magnitude);
    if (magnitude == 0) begin
      return 32'd0;
    end
    return round_nearest(sign, magnitude, 24);
  endfunction

  // ===========================================================================
  // Dot product
  // ===========================================================================

  function automatic logic [31:0] dot_fp32(input logic [511:0] a, input logic [511:0] b);
    // verilator no_inline_task
    longint sum;
    logic   nan_seen;

    sum = 0;
    nan_seen = 1'b0;
    for (int element = 0; element < 64; element++) begin
      nan_seen = nan_seen | e4m3_is_nan(a[8*element +: 8]) | e4m3_is_nan(b[8*element +: 8]);
      sum = sum + e4m3_units(a[8*element +: 8]) * e4m3_units(b[8*element +: 8]);
    end

    if (nan_seen) begin
      return FP32_QNAN;
    end
    if (sum == 0) begin
      return 32'd0;
    end
    if (sum < 0) begin
      return round_nearest(1'b1, to_wide(64'(-sum), -18), 24);
    end
    return round_nearest(1'b0, to_wide(64'(sum), -18), 24);
  endfunction

  // ===========================================================================
  // Probability
  // ===========================================================================

  localparam longint FIXED_MIN = -(longint'(1) << 32);
  localparam longint FIXED_MAX = (longint'(1) << 32) - 1;

  // Table entry from real arithmetic, independent of the RTL package
  function automatic longint exp2_t0(input int index);
    real value;
    real fraction;
    if (index == 64) begin
      return longint'(1) << 24;
    end
    value = (2.0 ** (real'(index) / 64.0)) * 8388608.0;

    // A value close to a tie could round either way
    fraction = value - $floor(value);
    if (fraction > 0.499 && fraction < 0.501) begin
      $fatal(1, "attn_model_pkg: exp2 entry %0d is close to a tie", index);
    end
    return longint'($floor(value + 0.5));
  endfunction

  // floor(±magnitude) of a value in units of 2^-FRAC, saturated
  function automatic longint floor_saturate(input logic sign, input wide_t magnitude);
    // verilator no_inline_task
    wide_t whole;
    logic  inexact;
    whole = magnitude >> FRAC;
    inexact = (magnitude & ((wide_t'(1) << FRAC) - 1)) != 0;
    if (!sign) begin
      if (whole > wide_t'(FIXED_MAX)) begin
        return FIXED_MAX;
      end
      return longint'(whole);
    end
    whole = whole + wide_t'(inexact);
    if (whole > (wide_t'(1) << 32)) begin
      return FIXED_MIN;
    end
    return -longint'(whole);
  endfunction

  function automatic logic [31:0] exp2_p(input logic [31:0] scale, s, l);
    // verilator no_inline_task
    logic        sign_scale;
    logic        sign_s;
    logic        sign_l;
    class_t      kind_scale;
    class_t      kind_s;
    class_t      kind_l;
    logic [23:0] sig_scale;
    logic [23:0] sig_s;
    logic [23:0] sig_l;
    int          exp_scale;
    int          exp_s;
    int          exp_l;
    longint      a;
    longint      b;
    longint      x;
    longint      n;
    longint      f;
    int          index;
    longint      r;
    longint      m;

    fp32_unpack(scale, sign_scale, kind_scale, sig_scale, exp_scale);
    fp32_unpack(s, sign_s, kind_s, sig_s, exp_s);
    fp32_unpack(l, sign_l, kind_l, sig_l, exp_l);
    if (kind_scale != FINITE || kind_s != FINITE || kind_l != FINITE) begin
      return FP32_QNAN;
    end

    // Arguments with 24 fractional bits
    a = floor_saturate(sign_scale ^ sign_s,
                       to_wide(64'(sig_scale) * 64'(sig_s), exp_scale + exp_s + 24));
    b = floor_saturate(sign_l, to_wide(64'(sig_l), exp_l + 24));
    x = a - b;
    if (x < FIXED_MIN) begin
      x = FIXED_MIN;
    end
    if (x > FIXED_MAX) begin
      x = FIXED_MAX;
    end

    // Table and interpolation
    n = x >>> 24;
    f = x - (n << 24);
    index = int'(f >> 18);
    r = (f >> 6) & 64'hFFF;
    m = exp2_t0(index) + (((exp2_t0(index + 1) - exp2_t0(index)) * r) >> 12);

    if (n > 127) begin
      return 32'h7F800000;
    end
    if (n < -126) begin
      return 32'd0;
    end
    return {1'b0, 8'(n + 127), 23'(m)};
  endfunction

  // ===========================================================================
  // Stochastic-rounding accumulate
  // ===========================================================================

  function automatic logic [15:0] sr_accumulate(input logic [15:0] running,
                                                input logic [15:0] factor_bf16,
                                                input logic [7:0]  element_e4m3,
                                                input logic [7:0]  draw);
    // verilator no_inline_task
    logic        sign_a;
    logic        sign_factor;
    class_t      kind_a;
    class_t      kind_factor;
    logic [7:0]  sig_a;
    logic [7:0]  sig_factor;
    int          exp_a;
    int          exp_factor;
    logic        sign_p;
    class_t      kind_p;
    wide_t       mag_p;
    longint      units;
    logic        sign_sum;
    wide_t       mag_sum;
    int          top;
    int          exponent;
    logic [15:0] quotient;
    logic [8:0]  kept;

    // Running value, subnormal read as zero
    bf16_unpack(running, sign_a, kind_a, sig_a, exp_a);
    if (running[14:7] == 0) begin
      sig_a = '0;
    end

    // Exact product
    bf16_unpack(factor_bf16, sign_factor, kind_factor, sig_factor, exp_factor);
    units = e4m3_units(element_e4m3);
    sign_p = sign_factor ^ element_e4m3[7];
    kind_p = kind_factor;
    mag_p = '0;
    if (e4m3_is_nan(element_e4m3)) begin
      kind_p = NOT_A_NUMBER;
    end
    else if (kind_factor == INFINITE && units == 0) begin
      kind_p = NOT_A_NUMBER;
    end
    else if (kind_factor == FINITE) begin
      mag_p = to_wide(64'(sig_factor) * 64'(units < 0 ? -units : units), exp_factor - 9);
    end

    // Special operands
    if (kind_a == NOT_A_NUMBER || kind_p == NOT_A_NUMBER) begin
      return BF16_QNAN;
    end
    if (kind_a == INFINITE && kind_p == INFINITE && sign_a != sign_p) begin
      return BF16_QNAN;
    end
    if (kind_a == INFINITE) begin
      return {sign_a, 8'hFF, 7'd0};
    end
    if (kind_p == INFINITE) begin
      return {sign_p, 8'hFF, 7'd0};
    end

    signed_add(sign_a, to_wide(64'(sig_a), exp_a), sign_p, mag_p, sign_sum, mag_sum);
    if (mag_sum == 0) begin
      return 16'd0;
    end

    // Sixteen leading bits plus the draw, truncated to eight
    top = msb_of(mag_sum);
    exponent = top - FRAC;
    quotient = 16'(mag_sum >> (top - 15));
    kept = 9'((17'(quotient) + 17'(draw)) >> 8);
    if (kept[8]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end

    if (exponent < -126) begin
      return 16'd0;
    end
    if (exponent > 127) begin
      return {sign_sum, 8'hFF, 7'd0};
    end
    return {sign_sum, 8'(exponent + 127), kept[6:0]};
  endfunction

  // ===========================================================================
  // Random draws
  // ===========================================================================

  function automatic logic [7:0] mask_draw(input pass_params_t p, input int position, input int key);
    // verilator no_inline_task
    logic [15:0] row;
    logic [31:0] key_index;
    logic [63:0] output_word;
    row = p.row_base + 16'(position);
    key_index = p.key_base + 32'(key);
    output_word = threefry2x32_20({1'b0, p.head, row}, {3'd0, key_index[31:3]}, p.seed_lo, p.seed_hi);
    return output_word[8*key_index[2:0] +: 8];
  endfunction

  function automatic logic [63:0] round_draws(input pass_params_t p, input int position,
                                              input int key, input int chunk);
    // verilator no_inline_task
    logic [15:0] row;
    logic [31:0] key_index;
    row = p.row_base + 16'(position);
    key_index = p.key_base + 32'(key);
    return threefry2x32_20({1'b1, p.head, row}, {key_index[27:0], 4'(chunk)}, p.seed_lo, p.seed_hi);
  endfunction

  // ===========================================================================
  // Scalar unit
  // ===========================================================================

  function automatic void scalar(input pass_params_t p, input int position,
                                 input logic [31:0] s, dp, l, d, input logic keep,
                                 output logic [15:0] ds, output logic [15:0] pp);
    // verilator no_inline_task
    logic [31:0] probability;
    logic [31:0] dp_kept;
    logic [31:0] difference;

    ds = 16'd0;
    pp = 16'd0;
    if (position >= int'(p.rows)) begin
      return;
    end

    probability = exp2_p(p.scale, s, l);
    dp_kept = 32'd0;
    if (keep) begin
      dp_kept = fp32_mul(dp, p.factor);
      pp = bf16_mul(probability, p.factor);
    end
    difference = fp32_add(dp_kept, {~d[31], d[30:0]});
    ds = bf16_mul(probability, difference);
  endfunction

  // ===========================================================================
  // Pass model
  // ===========================================================================

  class attn_pass_model;
    pass_params_t p;
    logic [511:0] q [12];
    logic [511:0] dout [12];
    logic [31:0]  l [12];
    logic [31:0]  d [12];

    // dS and p' of every key set so far, position t in bits 16t+15:16t
    protected logic [191:0] ds_of_key [int];
    protected logic [191:0] pp_of_key [int];

    function new(pass_params_t params);
      p = params;
      for (int position = 0; position < 12; position++) begin
        q[position] = '0;
        dout[position] = '0;
        l[position] = '0;
        d[position] = '0;
      end
    endfunction

    function void set_row(int position, logic [511:0] q_row, logic [511:0] do_row,
                          logic [31:0] l_value, logic [31:0] d_value);
      q[position] = q_row;
      dout[position] = do_row;
      l[position] = l_value;
      d[position] = d_value;
    endfunction

    function void set_key(int key, logic [511:0] k, logic [511:0] v);
      logic [191:0] ds_row;
      logic [191:0] pp_row;
      logic [15:0]  ds_value;
      logic [15:0]  pp_value;
      logic         keep;

      for (int position = 0; position < 12; position++) begin
        // Release 1.2: kept when the draw is at most the threshold
        keep = mask_draw(p, position, key) <= p.threshold;
        scalar(p, position, dot_fp32(q[position], k), dot_fp32(dout[position], v),
               l[position], d[position], keep, ds_value, pp_value);
        ds_row[16*position +: 16] = ds_value;
        pp_row[16*position +: 16] = pp_value;
      end
      ds_of_key[key] = ds_row;
      pp_of_key[key] = pp_row;
    endfunction

    function logic [15:0] ds(int key, int position);
      if (!ds_of_key.exists(key)) begin
        $fatal(1, "attn_pass_model: key %0d was not set", key);
      end
      return ds_of_key[key][16*position +: 16];
    endfunction

    function logic [15:0] pp(int key, int position);
      if (!pp_of_key.exists(key)) begin
        $fatal(1, "attn_pass_model: key %0d was not set", key);
      end
      return pp_of_key[key][16*position +: 16];
    endfunction

    function logic [127:0] acc_out(int key, int chunk, logic [127:0] acc_in);
      logic [127:0] acc;
      logic [63:0]  draws;
      logic [7:0]   q_element;
      logic [7:0]   do_element;

      acc = acc_in;
      for (int position = 0; position < 12; position++) begin
        draws = round_draws(p, position, key, chunk);
        for (int e = 0; e < 4; e++) begin
          // A tile without a row adds +0 and still rounds
          q_element = 8'h00;
          do_element = 8'h00;
          if (position < int'(p.rows)) begin
            q_element = q[position][8*(4*chunk + e) +: 8];
            do_element = dout[position][8*(4*chunk + e) +: 8];
          end
          acc[16*e +: 16] = sr_accumulate(acc[16*e +: 16], ds(key, position), q_element,
                                          draws[8*e +: 8]);
          acc[64 + 16*e +: 16] = sr_accumulate(acc[64 + 16*e +: 16], pp(key, position),
                                               do_element, draws[32 + 8*e +: 8]);
        end
      end
      return acc;
    endfunction

    function logic [63:0] row_beat(int position, int word);
      if (word < 8) begin
        return q[position][64*word +: 64];
      end
      if (word < 16) begin
        return dout[position][64*(word - 8) +: 64];
      end
      return {d[position], l[position]};
    endfunction
  endclass

endpackage
