// =============================================================================
// attn_mask_gen_tb.sv      Mask generator against the reference model
// =============================================================================

module attn_mask_gen_tb;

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
  logic        next;
  logic        ready;
  logic [7:0]  draw;

  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  attn_mask_gen dut (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst       (rst),
    .start     (start),
    .seed_lo   (seed_lo),
    .seed_hi   (seed_hi),
    .key_base  (key_base),
    .head      (head),
    .row       (row),
    .next      (next),
    .ready     (ready),
    .draw      (draw)
  );

  // Starts a pass and returns the cycles until ready
  task automatic start_pass(input pass_params_t p, input int position, output int wait_cycles);
    @(negedge clk);
    seed_lo  = p.seed_lo;
    seed_hi  = p.seed_hi;
    key_base = p.key_base;
    head     = p.head;
    row      = p.row_base + 16'(position);
    start    = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_cycles = 1;
    while (!ready && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
  endtask

  // Steps through `count` keys, `spacing` cycles or more apart, checking every cycle
  task automatic run_keys(input pass_params_t p, input int position, input int count,
                          input int spacing, input int extra, input logic [7:0] fixed [8],
                          input logic use_fixed);
    logic [7:0] expected;
    int gap;
    for (int key = 0; key < count; key++) begin
      expected = use_fixed ? fixed[key % 8] : mask_draw(p, position, key);
      gap = spacing + $urandom_range(0, extra);
      for (int cycle = 0; cycle < gap; cycle++) begin
        checks++;
        if (!ready) begin
          errors++;
          if (errors < 20) begin
            $error("ready low at key %0d", key);
          end
        end
        else if (draw !== expected) begin
          errors++;
          if (errors < 20) begin
            $error("key %0d: draw %h, expected %h", key, draw, expected);
          end
        end
        next = (cycle == gap - 1);
        @(negedge clk);
        next = 1'b0;
      end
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
    logic [7:0] known [8];
    logic [7:0] unused [8];

    rst = 1'b1;
    start = 1'b0;
    next = 1'b0;
    seed_lo = '0;
    seed_hi = '0;
    key_base = '0;
    head = '0;
    row = '0;
    unused = '{default: 8'h00};
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // The first vector: counter and key zero, bytes of 99ba4efe_6b200159
    known = '{8'h59, 8'h01, 8'h20, 8'h6b, 8'hfe, 8'h4e, 8'hba, 8'h99};
    p = '0;
    start_pass(p, 0, wait_cycles);
    run_keys(p, 0, 8, 16, 0, known, 1'b1);

    // Random passes with keys 16 cycles or more apart, some across the key wrap
    for (int pass = 0; pass < PASSES; pass++) begin
      p = random_params();
      if (pass % 5 == 2) begin
        p.key_base = 32'hffffffc0 | {$urandom_range(0, 7), 3'd0};
      end
      position = $urandom_range(0, 11);
      start_pass(p, position, wait_cycles);
      checks++;
      if (wait_cycles > 64) begin
        errors++;
        $error("ready took %0d cycles", wait_cycles);
      end
      case (pass % 3)
        0: run_keys(p, position, 40, 16, 0, unused, 1'b0);
        1: run_keys(p, position, 30, 16, 24, unused, 1'b0);
        default: run_keys(p, position, 20 + $urandom_range(0, 12), 16, 4, unused, 1'b0);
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
