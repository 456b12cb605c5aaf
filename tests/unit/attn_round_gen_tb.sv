// =============================================================================
// attn_round_gen_tb.sv      Rounding generator against the reference model
// =============================================================================

module attn_round_gen_tb;

  import attn_model_pkg::*;

  localparam int PASSES = 24;

  logic        clk = 1'b0;
  logic        rst;
  logic        start;
  logic [31:0] seed_lo;
  logic [31:0] seed_hi;
  logic [31:0] key_base;
  logic [14:0] head;
  logic [15:0] row;
  logic        take;
  logic        ready;
  logic [63:0] draws;

  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  attn_round_gen dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst       (rst),
    .start     (start),
    .seed_lo   (seed_lo),
    .seed_hi   (seed_hi),
    .key_base  (key_base),
    .head      (head),
    .row       (row),
    .take      (take),
    .ready     (ready),
    .draws     (draws)
  );

  // ===========================================================================
  // Round chain for the known-answer vectors
  // ===========================================================================

  logic [31:0] chain_ctr0;
  logic [31:0] chain_ctr1;
  logic [31:0] chain_key0;
  logic [31:0] chain_key1;
  logic [31:0] chain_x0 [21];
  logic [31:0] chain_x1 [21];
  logic [31:0] chain_sum [21];
  logic [63:0] chain_out;

  assign chain_x0[0] = chain_ctr0;
  assign chain_x1[0] = chain_ctr1;

  // Round 20 only completes word 1
  for (genvar r = 0; r <= 20; r++) begin : g_chain
    localparam int         WORD      = (r / 4 + 1) % 3;
    localparam logic       INJECT    = r % 4 == 3;
    localparam logic       SETTLE    = r % 4 == 0;
    localparam logic [2:0] COUNT     = SETTLE ? 3'(r / 4) : 3'd0;
    localparam logic [2:0] X0_SELECT = (r == 0) ? 3'b001 : (INJECT ? 3'(1 << WORD) : 3'b000);
    localparam logic [2:0] X1_SELECT = SETTLE ? 3'(1 << WORD) : 3'b000;

    logic [31:0] x0_out;
    logic [31:0] x1_out;

    attn_threefry_round u_round (
      .rotation  (3'(r % 8)),
      .inject    (INJECT),
      .settle    (SETTLE),
      .count     (COUNT),
      .x0_select (X0_SELECT),
      .x1_select (X1_SELECT),
      .key0      (chain_key0),
      .key1      (chain_key1),
      .key2      (32'h1BD11BDA ^ chain_key0 ^ chain_key1),
      .x0_in     (chain_x0[r]),
      .x1_in     (chain_x1[r]),
      .x0_out    (x0_out),
      .x1_out    (x1_out),
      .x1_sum    (chain_sum[r])
    );

    if (r < 20) begin : g_next
      assign chain_x0[r+1] = x0_out;
      assign chain_x1[r+1] = x1_out;
    end
  end

  assign chain_out = {chain_sum[20], chain_x0[20]};

  task automatic check_vector(input logic [31:0] ctr0, ctr1, key0, key1, input logic [63:0] expected);
    chain_ctr0 = ctr0;
    chain_ctr1 = ctr1;
    chain_key0 = key0;
    chain_key1 = key1;
    #1;
    checks++;
    if (chain_out !== expected) begin
      errors++;
      $error("round chain: counter %h %h key %h %h gives %h, expected %h",
             ctr0, ctr1, key0, key1, chain_out, expected);
    end
    checks++;
    if (threefry2x32_20(ctr0, ctr1, key0, key1) !== expected) begin
      errors++;
      $error("model: counter %h %h key %h %h disagrees with the vector", ctr0, ctr1, key0, key1);
    end
  endtask

  // ===========================================================================
  // Passes
  // ===========================================================================

  // Starts a pass and returns the cycles until ready
  task automatic start_pass(input pass_params_t p, input int position, output int wait_cycles);
    @(negedge clk);
    seed_lo  = p.seed_lo;
    seed_hi  = p.seed_hi;
    key_base = p.key_base;
    head     = p.head;
    row      = p.row_base + 16'(position);
    start    = 1'b1;
    take     = 1'($urandom_range(0, 1));
    @(negedge clk);
    start = 1'b0;
    take  = 1'b0;
    wait_cycles = 1;
    while (!ready && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
  endtask

  // Takes `count` draws with the given chance of a take in each cycle
  task automatic run_draws(input pass_params_t p, input int position, input int count,
                           input int take_percent, input int first_index);
    int index;
    logic [63:0] expected;
    index = first_index;
    while (index < first_index + count) begin
      expected = round_draws(p, position, index / 16, index % 16);
      checks++;
      if (!ready) begin
        errors++;
        $error("ready fell at draw %0d", index);
      end
      else if (draws !== expected) begin
        errors++;
        if (errors < 20) begin
          $error("key %0d chunk %0d: draws %h, expected %h", index / 16, index % 16, draws, expected);
        end
      end
      take = ($urandom_range(0, 99) < take_percent);
      if (take) begin
        index++;
      end
      @(negedge clk);
      take = 1'b0;
    end
  endtask

  function automatic pass_params_t random_params();
    pass_params_t p;
    p = '0;
    p.seed_lo  = $urandom;
    p.seed_hi  = $urandom;
    p.key_base = {$urandom, 3'd0};
    p.head     = 15'($urandom);
    p.row_base = 16'($urandom);
    return p;
  endfunction

  initial begin
    pass_params_t p;
    int position;
    int wait_cycles;

    rst = 1'b1;
    start = 1'b0;
    take = 1'b0;
    seed_lo = '0;
    seed_hi = '0;
    key_base = '0;
    head = '0;
    row = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Known answers
    check_vector(32'h00000000, 32'h00000000, 32'h00000000, 32'h00000000, 64'h99ba4efe_6b200159);
    check_vector(32'hffffffff, 32'hffffffff, 32'hffffffff, 32'hffffffff, 64'hbb002be7_1cb996fc);
    check_vector(32'h243f6a88, 32'h85a308d3, 32'h13198a2e, 32'h03707344, 64'h483df7a0_c4923a9c);

    // The second vector through the generator: counter {1, 7fff, ffff}, {fffffff, 15}
    p = '0;
    p.seed_lo  = 32'hffffffff;
    p.seed_hi  = 32'hffffffff;
    p.head     = 15'h7fff;
    p.row_base = 16'hffff;
    p.key_base = 32'h0ffffff8;
    start_pass(p, 0, wait_cycles);
    run_draws(p, 0, 127, 100, 0);
    checks++;
    if (dut.draws !== 64'hbb002be7_1cb996fc) begin
      errors++;
      $error("generator gives %h for the second vector", dut.draws);
    end

    // Random passes, some restarted before they end
    for (int pass = 0; pass < PASSES; pass++) begin
      p = random_params();
      if (pass % 6 == 1) begin
        p.key_base = 32'hffffffe0 | {$urandom_range(0, 3), 3'd0};
      end
      position = $urandom_range(0, 11);
      start_pass(p, position, wait_cycles);
      checks++;
      if (wait_cycles > 40) begin
        errors++;
        $error("ready took %0d cycles", wait_cycles);
      end
      case (pass % 4)
        0: run_draws(p, position, 800, 100, 0);
        1: run_draws(p, position, 600, 70, 0);
        2: run_draws(p, position, 300, 15, 0);
        default: begin
          run_draws(p, position, 200, 90, 0);
          repeat ($urandom_range(0, 30)) @(negedge clk);
          run_draws(p, position, 200, 100, 200);
        end
      endcase
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
