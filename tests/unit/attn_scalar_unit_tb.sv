// =============================================================================
// attn_scalar_unit_tb.sv      Unit testbench of the scalar unit
// =============================================================================

module attn_scalar_unit_tb;

  import attn_model_pkg::*;

  parameter int PASSES = 3000;

  localparam int LATENCY     = 14;
  localparam int KEY_SPACING = 16;

  logic        clk = 1'b0;
  logic        rst;
  logic        in_valid;
  logic [31:0] in_s;
  logic [31:0] in_dp;
  logic        in_keep;
  logic        in_enable;
  logic [31:0] scale;
  logic [31:0] factor;
  logic [31:0] l_value;
  logic [31:0] d_value;
  logic        out_valid;
  logic [15:0] out_ds;
  logic [15:0] out_pp;

  always #1 clk = ~clk;

  attn_scalar_unit dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_s      (in_s),
    .in_dp     (in_dp),
    .in_keep   (in_keep),
    .in_enable (in_enable),
    .scale     (scale),
    .factor    (factor),
    .l_value   (l_value),
    .d_value   (d_value),
    .out_valid (out_valid),
    .out_ds    (out_ds),
    .out_pp    (out_pp)
  );

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  typedef struct {
    logic [15:0] ds;
    logic [15:0] pp;
    longint      due;
    int          key;
    logic [31:0] s;
    logic [31:0] dp;
    logic        keep;
    logic        enable;
    logic [31:0] p;
    logic [31:0] gradient;
    logic [31:0] difference;
  } result_t;

  result_t expected [$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      key_count = 0;

  // BF16 results hide most bits of p, dp' and t, so these are also probed
  // inside the unit, at the cycles of the registers that hold them.
  localparam int GRADIENT_CYCLE    = 5;
  localparam int PROBABILITY_CYCLE = 9;
  localparam int DIFFERENCE_CYCLE  = 10;

  always @(posedge clk) begin
    foreach (expected[index]) begin
      longint start;
      start = expected[index].due - longint'(LATENCY);
      if (cycle == start + longint'(GRADIENT_CYCLE) && dut.dp_kept !== expected[index].gradient) begin
        $error("key %0d: dp' %h, expected %h", expected[index].key, dut.dp_kept,
               expected[index].gradient);
        errors++;
      end
      if (cycle == start + longint'(PROBABILITY_CYCLE) && dut.probability_held !== expected[index].p) begin
        $error("key %0d: p %h, expected %h", expected[index].key, dut.probability_held,
               expected[index].p);
        errors++;
      end
      if (cycle == start + longint'(DIFFERENCE_CYCLE) && dut.difference !== expected[index].difference) begin
        $error("key %0d: t %h, expected %h", expected[index].key, dut.difference,
               expected[index].difference);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (expected.size() != 0 && expected[0].due < cycle) begin
        $error("key %0d: no result at cycle %0d", expected[0].key, expected[0].due);
        errors++;
        void'(expected.pop_front());
      end
      if (out_valid) begin
        if (expected.size() == 0) begin
          $error("cycle %0d: result without a key", cycle);
          errors++;
        end
        else begin
          result_t want;
          want = expected.pop_front();
          checked++;
          if (want.due != cycle || out_ds !== want.ds || out_pp !== want.pp) begin
            $error("key %0d: got dS %h p' %h at cycle %0d, expected %h %h at cycle %0d",
                   want.key, out_ds, out_pp, cycle, want.ds, want.pp, want.due);
            $display("  scale %h factor %h L %h D %h s %h dp %h keep %b enable %b", scale, factor,
                     l_value, d_value, want.s, want.dp, want.keep, want.enable);
            errors++;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Coverage of the corners
  // ===========================================================================

  typedef enum int {
    P_NAN,
    P_INFINITE,
    P_ZERO,
    P_ONE,
    A_SATURATED,
    A_EDGE,
    B_SATURATED,
    GRADIENT_TIE,
    GRADIENT_TINY,
    GRADIENT_HUGE,
    SUM_CANCEL,
    SUM_TINY,
    SUM_INFINITE,
    SUM_TIE,
    DS_TIE,
    PP_TIE,
    DS_INFINITE,
    DS_TINY,
    SUBNORMAL_INPUT,
    KEPT_OUT,
    DISABLED,
    CORNERS
  } corner_t;

  int    corner_count [CORNERS];
  string corner_name [CORNERS] = '{
    "p NaN", "p infinite", "p zero", "p one", "a saturated", "a at 2^32", "b saturated",
    "dp' tie", "dp' tiny", "dp' infinite", "t cancelled", "t tiny", "t infinite", "t tie", "dS tie",
    "p' tie", "dS infinite", "dS tiny", "subnormal input", "key dropped", "row disabled"
  };

  // Rounding of an exact product of two FP32 significands
  function automatic logic product_tie(input logic [31:0] a, input logic [31:0] b, input int kept);
    logic [47:0] product;
    int          low;
    if (a[30:23] == 0 || b[30:23] == 0 || a[30:23] == 8'hFF || b[30:23] == 8'hFF) begin
      return 1'b0;
    end
    product = 48'({1'b1, a[22:0]}) * 48'({1'b1, b[22:0]});
    low = product[47] ? 48 - kept : 47 - kept;
    return product[low - 1] && ((product & ((48'd1 << (low - 1)) - 1)) == 0);
  endfunction

  // Rounding of an exact FP32 sum
  function automatic logic sum_tie(input logic [31:0] a, input logic [31:0] b);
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
    int          shift;
    fp32_unpack(a, sign_a, kind_a, sig_a, exp_a);
    fp32_unpack(b, sign_b, kind_b, sig_b, exp_b);
    if (kind_a != FINITE || kind_b != FINITE || sig_a == 0 || sig_b == 0) begin
      return 1'b0;
    end
    signed_add(sign_a, to_wide(64'(sig_a), exp_a), sign_b, to_wide(64'(sig_b), exp_b), sign, magnitude);
    shift = msb_of(magnitude) - 23;
    if (shift < 1) begin
      return 1'b0;
    end
    return magnitude[shift - 1] && ((magnitude & ((wide_t'(1) << (shift - 1)) - 1)) == 0);
  endfunction

  function automatic int biased(input logic [31:0] value);
    return int'(value[30:23]);
  endfunction

  function automatic logic is_subnormal(input logic [31:0] value);
    return value[30:23] == 0 && value[22:0] != 0;
  endfunction

  task automatic cover_key(input logic [31:0] s, input logic [31:0] dp, input logic keep,
                           input logic enable);
    logic [31:0] p;
    logic [31:0] gradient;
    logic [31:0] difference;
    int          k;

    p = exp2_p(scale, s, l_value);
    gradient = keep ? fp32_mul(dp, factor) : 32'd0;
    difference = fp32_add(gradient, {~d_value[31], d_value[30:0]});
    k = biased(scale) + biased(s) - 228;

    if (p[30:23] == 8'hFF && p[22:0] != 0) corner_count[P_NAN]++;
    if (p == 32'h7F800000) corner_count[P_INFINITE]++;
    if (p == 32'd0) corner_count[P_ZERO]++;
    if (p == 32'h3F800000) corner_count[P_ONE]++;
    if (biased(scale) != 0 && biased(s) != 0 && k >= 34 && k < 200) corner_count[A_SATURATED]++;
    if (biased(scale) != 0 && biased(s) != 0 && k == 33) corner_count[A_EDGE]++;
    if (biased(l_value) >= 135 && biased(l_value) < 255) corner_count[B_SATURATED]++;
    if (keep && product_tie(dp, factor, 24)) corner_count[GRADIENT_TIE]++;
    if (keep && biased(dp) != 0 && biased(factor) != 0 && gradient[30:0] == 0) begin
      corner_count[GRADIENT_TINY]++;
    end
    if (keep && biased(dp) != 255 && biased(factor) != 255 && gradient[30:0] == 31'h7F800000) begin
      corner_count[GRADIENT_HUGE]++;
    end
    if (difference == 0 && gradient[30:0] != 0) corner_count[SUM_CANCEL]++;
    if (difference[30:0] == 0 && gradient[30:0] != 0 && gradient[30:0] != d_value[30:0]) begin
      corner_count[SUM_TINY]++;
    end
    if (difference[30:0] == 31'h7F800000 && gradient[30:23] != 8'hFF && d_value[30:23] != 8'hFF) begin
      corner_count[SUM_INFINITE]++;
    end
    if (sum_tie(gradient, {~d_value[31], d_value[30:0]})) corner_count[SUM_TIE]++;
    if (enable && product_tie(p, difference, 8)) corner_count[DS_TIE]++;
    if (enable && keep && product_tie(p, factor, 8)) corner_count[PP_TIE]++;
    if (enable && p[30:23] != 8'hFF && difference[30:23] != 8'hFF && p[30:23] != 0
        && difference[30:23] != 0) begin
      logic [15:0] ds;
      ds = bf16_mul(p, difference);
      if (ds[14:0] == 15'h7F80) corner_count[DS_INFINITE]++;
      if (ds[14:0] == 15'h0000) corner_count[DS_TINY]++;
    end
    if (is_subnormal(s) || is_subnormal(dp) || is_subnormal(scale) || is_subnormal(factor)
        || is_subnormal(l_value) || is_subnormal(d_value)) begin
      corner_count[SUBNORMAL_INPUT]++;
    end
    if (enable && !keep) corner_count[KEPT_OUT]++;
    if (!enable) corner_count[DISABLED]++;
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic [31:0] special_fp32();
    logic sign;
    sign = 1'($urandom);
    case ($urandom % 10)
      0: return {sign, 31'd0};
      1: return {sign, 8'd0, 23'($urandom) | 23'd1};
      2: return {sign, 8'hFF, 23'd0};
      3: return 32'h7FC00000;
      4: return {sign, 8'hFF, 23'($urandom) | 23'd1};
      5: return {sign, 8'hFE, 23'h7FFFFF};
      6: return {sign, 8'h01, 23'd0};
      7: return {sign, 8'h01, 23'($urandom)};
      8: return {sign, 8'd127, 23'd0};
      default: return {sign, 8'hFE, 23'($urandom)};
    endcase
  endfunction

  // A finite value near 2^(center - 127), with a few specials
  function automatic logic [31:0] random_fp32(input int center, input int spread,
                                              input int special_percent);
    int          exponent;
    logic [22:0] fraction;
    if (int'($urandom % 100) < special_percent) begin
      return special_fp32();
    end
    exponent = center + int'($urandom % (2 * spread + 1)) - spread;
    exponent = (exponent < 1) ? 1 : (exponent > 254) ? 254 : exponent;
    fraction = 23'($urandom);
    case ($urandom % 6)
      // Short significands, so products round at ties
      0: fraction = fraction & ~((23'd1 << ($urandom % 24)) - 23'd1);
      1: fraction = {fraction[22:16], 1'b1, 15'd0};
      2: fraction = {fraction[22:8], 8'd0};
      default: ;
    endcase
    return {1'($urandom), 8'(exponent), fraction};
  endfunction

  // A word a few units of the last place away
  function automatic logic [31:0] nearby(input logic [31:0] value);
    logic [31:0] moved;
    moved = value + 32'(int'($urandom % 9) - 4);
    if ($urandom % 4 == 0) begin
      moved[31] = ~moved[31];
    end
    return moved;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  task automatic send_key(input logic [31:0] s, input logic [31:0] dp, input logic keep,
                          input logic enable);
    result_t      entry;
    pass_params_t params;
    params = '0;
    params.scale = scale;
    params.factor = factor;
    params.rows = 4'd1;
    scalar(params, enable ? 0 : 1, s, dp, l_value, d_value, keep, entry.ds, entry.pp);
    entry.p = exp2_p(scale, s, l_value);
    entry.gradient = keep ? fp32_mul(dp, factor) : 32'd0;
    entry.difference = fp32_add(entry.gradient, {~d_value[31], d_value[30:0]});
    cover_key(s, dp, keep, enable);

    @(negedge clk);
    in_valid = 1'b1;
    in_s = s;
    in_dp = dp;
    in_keep = keep;
    in_enable = enable;
    entry.due = cycle + longint'(LATENCY);
    entry.key = key_count;
    entry.s = s;
    entry.dp = dp;
    entry.keep = keep;
    entry.enable = enable;
    expected.push_back(entry);
    key_count++;

    // Junk until the next key
    repeat (KEY_SPACING - 1) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_s = $urandom;
      in_dp = $urandom;
      in_keep = 1'($urandom);
      in_enable = 1'($urandom);
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  // The pass values change only while no key is inside
  task automatic set_pass(input logic [31:0] new_scale, input logic [31:0] new_factor,
                          input logic [31:0] new_l, input logic [31:0] new_d);
    idle(LATENCY);
    scale = new_scale;
    factor = new_factor;
    l_value = new_l;
    d_value = new_d;
  endtask

  // ===========================================================================
  // Directed keys with known results
  // ===========================================================================

  task automatic directed(input logic [31:0] s, input logic [31:0] dp, input logic keep,
                          input logic enable, input logic [15:0] want_ds,
                          input logic [15:0] want_pp);
    pass_params_t params;
    logic [15:0]  ds;
    logic [15:0]  pp;
    params = '0;
    params.scale = scale;
    params.factor = factor;
    params.rows = 4'd1;
    scalar(params, enable ? 0 : 1, s, dp, l_value, d_value, keep, ds, pp);
    if (ds !== want_ds || pp !== want_pp) begin
      $error("model gives dS %h p' %h for a directed key, expected %h %h", ds, pp, want_ds, want_pp);
      errors++;
    end
    send_key(s, dp, keep, enable);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int scale_center;
    int s_center;
    int l_center;
    int dp_center;
    int d_center;
    int factor_center;
    int spread;
    int specials;
    int mode;
    int keys;

    rst = 1'b1;
    in_valid = 1'b0;
    in_s = '0;
    in_dp = '0;
    in_keep = 1'b0;
    in_enable = 1'b0;
    idle(4);
    rst = 1'b0;

    // p = 1, 2 and sqrt(2) with t = 1, then NaN, masked and disabled keys
    set_pass(32'h00000000, 32'h3F800000, 32'h00000000, 32'hBF800000);
    directed(32'h3F800000, 32'h00000000, 1'b1, 1'b1, 16'h3F80, 16'h3F80);
    directed(32'h40000000, 32'h40000000, 1'b1, 1'b1, 16'h4040, 16'h3F80);
    directed(32'h7FC00000, 32'h00000000, 1'b1, 1'b1, 16'h7FC0, 16'h7FC0);
    directed(32'h3F800000, 32'h7F800000, 1'b0, 1'b1, 16'h3F80, 16'h0000);
    directed(32'h3F800000, 32'h7FC00000, 1'b1, 1'b0, 16'h0000, 16'h0000);
    set_pass(32'h3F800000, 32'h3F800000, 32'h00000000, 32'hBF800000);
    directed(32'h3F800000, 32'h00000000, 1'b1, 1'b1, 16'h4000, 16'h4000);
    directed(32'h3F000000, 32'h00000000, 1'b1, 1'b1, 16'h3FB5, 16'h3FB5);
    directed(32'hFF800000, 32'h00000000, 1'b1, 1'b1, 16'h7FC0, 16'h7FC0);
    directed(32'h43000000, 32'h00000000, 1'b1, 1'b1, 16'h7F80, 16'h7F80);
    directed(32'hC3000000, 32'h00000000, 1'b1, 1'b1, 16'h0000, 16'h0000);

    // dp' exactly 2^-126 - 2^-172, which would round up to 2^-126
    set_pass(32'h00000000, 32'h20000001, 32'h00000000, 32'h00000000);
    directed(32'h3F800000, 32'h1FFFFFFE, 1'b1, 1'b1, 16'h0000, 16'h2000);

    for (int pass = 0; pass < PASSES; pass++) begin
      mode = $urandom % 7;
      spread = 3;
      specials = 3;
      scale_center = random_range(120, 130);
      s_center = random_range(117, 140);
      l_center = random_range(118, 136);
      dp_center = random_range(110, 145);
      factor_center = random_range(124, 130);
      case (mode)
        // Anything, including overflow and underflow everywhere
        0: begin
          scale_center = random_range(1, 254);
          s_center = random_range(1, 254);
          l_center = random_range(1, 254);
          dp_center = random_range(1, 254);
          factor_center = random_range(1, 254);
          spread = 20;
          specials = 10;
        end
        // Saturation of a and b
        1: begin
          scale_center = 127;
          s_center = random_range(129, 139);
          l_center = random_range(130, 140);
          spread = 2;
        end
        default: ;
      endcase

      // Cancellation in t at the ends of the range too
      d_center = dp_center + factor_center - 127;
      if (mode == 2) begin
        case ($urandom % 3)
          0: d_center = random_range(1, 4);
          1: d_center = random_range(251, 254);
          default: ;
        endcase
      end

      set_pass(random_fp32(scale_center, spread, specials),
               random_fp32(factor_center, spread, specials),
               random_fp32(l_center, spread, specials),
               random_fp32(d_center, spread, specials));

      // Cancellation in t: dp' lands a few places from D
      if (mode == 2) begin
        factor = 32'h3F800000;
      end

      // Short significands a few places apart, so t rounds at ties
      if (mode == 4) begin
        factor = 32'h3F800000;
        d_value[12:0] = 13'd0;
      end

      // x with few significant bits, so p is often a table entry or 2^n
      if (mode == 3) begin
        scale = 32'h3F800000;
        l_value = ($urandom % 2 == 0) ? 32'd0 : {1'($urandom), 8'(random_range(128, 133)), 23'd0};
      end

      keys = random_range(1, 8);
      for (int key = 0; key < keys; key++) begin
        logic [31:0] s;
        logic [31:0] dp;
        s = random_fp32(s_center, spread, specials);
        dp = random_fp32(dp_center, spread, specials);
        if (mode == 2) begin
          dp = nearby(d_value);
        end
        if (mode == 3) begin
          s = {1'($urandom), 8'(random_range(120, 133)), 7'($urandom), 16'd0};
        end
        if (mode == 4 && d_value[30:23] > 30 && d_value[30:23] < 225) begin
          dp = {1'($urandom), 8'(int'(d_value[30:23]) + random_range(-28, 28)), 10'($urandom), 13'd0};
        end
        send_key(s, dp, $urandom % 4 != 0, $urandom % 8 != 0);
        if ($urandom % 4 == 0) begin
          idle(random_range(1, 30));
        end
      end
    end

    idle(LATENCY + 4);
    if (expected.size() != 0) begin
      $error("%0d results missing at the end", expected.size());
      errors++;
    end
    for (int corner = 0; corner < CORNERS; corner++) begin
      $display("%s: %0d", corner_name[corner], corner_count[corner]);
      if (corner_count[corner] == 0) begin
        $error("%s never reached", corner_name[corner]);
        errors++;
      end
    end
    if (errors != 0 || checked != key_count) begin
      $fatal(1, "BENCH FAIL: %0d errors, %0d of %0d keys checked", errors, checked, key_count);
    end
    $display("%0d keys checked", checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
