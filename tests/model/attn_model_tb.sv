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

  // dS and p' of the mixed pass, key 6
  localparam logic [15:0] MIXED_DS [12] = '{
    16'h3da6, 16'h3e16, 16'h3eac, 16'h3e52, 16'h3dba, 16'h3eb4,
    16'hbca6, 16'h3d5c, 16'h3dfa, 16'h3d1a, 16'h3d60, 16'h0000
  };
  localparam logic [15:0] MIXED_PP [12] = '{
    16'h0000, 16'h3f66, 16'h3f89, 16'h3f64, 16'h0000, 16'h3f7d,
    16'h3f29, 16'h3f2b, 16'h3f31, 16'h3f0c, 16'h0000, 16'h0000
  };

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

    // Two rows of ones with p = 1 and dS = 1: every element gains 2
    model.set_row(0, fill(8'h38), fill(8'h38), 32'h00000000, 32'hbf800000);
    model.set_row(1, fill(8'h38), fill(8'h38), 32'h00000000, 32'hbf800000);
    model.set_key(0, fill(8'h00), fill(8'h00));
    check("model ds 0", model.ds(0, 0), 16'h3f80);
    check("model ds 1", model.ds(0, 1), 16'h3f80);
    check("model ds 2", model.ds(0, 2), 16'h0000);
    check("model ds 11", model.ds(0, 11), 16'h0000);
    check("model acc zero", model.acc_out(0, 5, 128'd0), {8{16'h4000}});
    check("model acc from 1", model.acc_out(0, 15, {8{16'h3f80}}), {8{16'h4040}});

    // Draw 0x59 at position 0 and key 0 is kept at threshold 0x59, dropped at 0x5a
    p = params(32'h3f800000, 32'h3f800000, 8'h59, 32'd0, 32'd0, 15'd0, 16'd0, 32'd0, 4'd1);
    model = new(p);
    model.set_row(0, fill(8'h38), fill(8'h38), 32'h00000000, 32'hbf800000);
    model.set_key(0, fill(8'h00), fill(8'h00));
    check("threshold kept", model.acc_out(0, 0, 128'd0), {8{16'h3f80}});
    p.threshold = 8'h5a;
    model = new(p);
    model.set_row(0, fill(8'h38), fill(8'h38), 32'h00000000, 32'hbf800000);
    model.set_key(0, fill(8'h00), fill(8'h00));
    check("threshold dropped ds", model.ds(0, 0), 16'h3f80);
    check("threshold dropped", model.acc_out(0, 0, 128'd0), {{4{16'h0000}}, {4{16'h3f80}}});

    // A zero row leaves a subnormal running value at +0
    check("flush in pass", model.acc_out(0, 3, {8{16'h8001}}), {{4{16'h0000}}, {4{16'h3f80}}});

    // Eleven rows of mixed signs: expected values from an independent calculation
    p = params(32'h3fb8aa3b, 32'h3fa00000, 8'h40, 32'h13198a2e, 32'h03707344, 15'h243f, 16'h6a88,
               32'h00001000, 4'd11);
    model = new(p);
    for (int position = 0; position < 12; position++) begin
      for (int e = 0; e < 64; e++) begin
        row[8*e +: 8] = 8'((e * 37 + position * 11) % 48) | (((e + position) % 3 == 0) ? 8'h80 : 8'h00);
      end
      model.set_row(position, row, row ^ {64{8'h88}}, 32'h3f000000 + 32'(position << 20), 32'hbe000000);
    end
    for (int e = 0; e < 64; e++) begin
      row[8*e +: 8] = 8'((e * 53 + 7) % 40) | ((e % 5 == 0) ? 8'h80 : 8'h00);
    end
    model.set_key(6, row, row ^ {64{8'h81}});
    for (int position = 0; position < 12; position++) begin
      check($sformatf("model ds %0d", position), model.ds(6, position), MIXED_DS[position]);
      check($sformatf("model p' %0d", position), model.pp(6, position), MIXED_PP[position]);
    end
    check("model acc mixed", model.acc_out(6, 9, 128'h3f80_bf80_4000_c000_3e80_be80_4100_c100),
          128'h3f8a_bfe5_4005_c009_3eae_bdd8_40fa_c0f9);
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
