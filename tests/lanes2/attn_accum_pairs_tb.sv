// =============================================================================
// attn_accum_pairs_tb.sv      Two-lane accumulate lanes against the model
// =============================================================================

module attn_accum_pairs_tb;

  import attn_model_pkg::*;

  localparam int BEATS = 20000;

  logic         clk = 1'b0;
  logic         in_valid;
  logic         in_second;
  logic [3:0]   in_chunk;
  logic [127:0] in_acc;
  logic [63:0]  draws;
  logic [15:0]  ds;
  logic [15:0]  pp;
  logic         row_enable;
  logic [511:0] q_row;
  logic [511:0] do_row;
  logic [127:0] out_acc;

  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  attn_accum_lanes #(
    .LANES (2)
  ) dut (
    .clk        (clk),
    .in_valid   (in_valid),
    .in_second  (in_second),
    .in_chunk   (in_chunk),
    .in_acc     (in_acc),
    .draws      (draws),
    .ds         (ds),
    .pp         (pp),
    .row_enable (row_enable),
    .q_row      (q_row),
    .do_row     (do_row),
    .out_acc    (out_acc)
  );

  // ===========================================================================
  // Operands
  // ===========================================================================

  function automatic logic [15:0] random_bf16();
    case ($urandom_range(0, 9))
      0: return 16'h0000;
      1: return 16'h8000;
      2: return 16'h7F80;
      3: return 16'h7FC0;
      4: return {1'($urandom), 8'h00, 7'($urandom)};
      5: return 16'($urandom);
      default: return {1'($urandom), 8'($urandom_range(110, 140)), 7'($urandom)};
    endcase
  endfunction

  function automatic logic [7:0] random_e4m3();
    case ($urandom_range(0, 7))
      0: return 8'h00;
      1: return 8'h7F;
      2: return {1'($urandom), 4'd7, 3'd0};
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [127:0] model_out(input logic valid, input logic enable, input logic [3:0] chunk,
                                             input logic [127:0] acc, input logic [63:0] draw_bytes);
    logic [127:0] value;
    value = acc;
    if (valid) begin
      for (int e = 0; e < 4; e++) begin
        if (enable) begin
          value[16*e +: 16]      = sr_accumulate(acc[16*e +: 16], ds, q_row[32*chunk + 8*e +: 8],
                                                 draw_bytes[8*e +: 8]);
          value[64 + 16*e +: 16] = sr_accumulate(acc[64 + 16*e +: 16], pp, do_row[32*chunk + 8*e +: 8],
                                                 draw_bytes[32 + 8*e +: 8]);
        end
        else begin
          value[16*e +: 16]      = sr_accumulate(acc[16*e +: 16], 16'h0000, 8'h00, draw_bytes[8*e +: 8]);
          value[64 + 16*e +: 16] = sr_accumulate(acc[64 + 16*e +: 16], 16'h0000, 8'h00,
                                                 draw_bytes[32 + 8*e +: 8]);
        end
      end
    end
    return value;
  endfunction

  // ===========================================================================
  // Beats
  // ===========================================================================

  // Expected whole beats, by the cycle in which they are due
  logic [127:0] due_value [$];
  int           due_cycle [$];
  int           cycle = 0;

  // The first presentation carries elements 0 and 1, the second elements 2
  // and 3. The bytes and elements that a presentation does not own change
  // between the two, as the tile's registers do.
  task automatic send_beat();
    logic [127:0] acc;
    logic [63:0]  draw_bytes;
    logic         valid;
    logic         enable;
    logic [3:0]   chunk;

    valid  = $urandom_range(0, 9) != 0;
    enable = $urandom_range(0, 9) != 0;
    chunk  = 4'($urandom);
    for (int e = 0; e < 8; e++) begin
      acc[16*e +: 16]     = random_bf16();
      draw_bytes[8*e +: 8] = 8'($urandom);
    end
    if ($urandom_range(0, 15) == 0) begin
      ds = random_bf16();
      pp = random_bf16();
    end
    if ($urandom_range(0, 99) == 0) begin
      for (int i = 0; i < 64; i++) begin
        q_row[8*i +: 8]  = random_e4m3();
        do_row[8*i +: 8] = random_e4m3();
      end
    end

    due_value.push_back(model_out(valid, enable, chunk, acc, draw_bytes));
    due_cycle.push_back(cycle + 3);

    in_valid   = valid;
    row_enable = enable;
    in_chunk   = chunk;
    in_second  = 1'b0;
    in_acc     = acc;
    draws      = draw_bytes;
    in_acc[63:32]   = 32'($urandom);
    in_acc[127:96]  = 32'($urandom);
    draws[31:16]    = 16'($urandom);
    draws[63:48]    = 16'($urandom);
    step();

    in_second  = 1'b1;
    in_acc     = acc;
    draws      = draw_bytes;
    in_acc[31:0]   = 32'($urandom);
    in_acc[95:64]  = 32'($urandom);
    draws[15:0]    = 16'($urandom);
    draws[47:32]   = 16'($urandom);
    step();
  endtask

  task automatic idle();
    in_valid  = 1'b0;
    in_second = 1'b0;
    in_acc    = {4{32'($urandom)}};
    draws     = {$urandom, $urandom};
    step();
  endtask

  // Inputs are driven at the falling edge, and a beat first presented in
  // cycle t is due whole in cycle t+3
  task automatic step();
    @(negedge clk);
    cycle++;
    if (due_cycle.size() != 0 && due_cycle[0] == cycle) begin
      checks++;
      if (out_acc !== due_value[0]) begin
        errors++;
        if (errors < 20) begin
          $error("beat %0d: out_acc %h, expected %h", checks, out_acc, due_value[0]);
        end
      end
      void'(due_value.pop_front());
      void'(due_cycle.pop_front());
    end
  endtask

  initial begin
    ds = 16'h3F80;
    pp = 16'hBF80;
    for (int i = 0; i < 64; i++) begin
      q_row[8*i +: 8]  = random_e4m3();
      do_row[8*i +: 8] = random_e4m3();
    end
    @(negedge clk);
    idle();

    for (int beat = 0; beat < BEATS; beat++) begin
      send_beat();
      if ($urandom_range(0, 3) == 0) begin
        idle();
      end
    end
    repeat (4) idle();

    $display("%0d beats checked at two lanes, %0d errors", checks, errors);
    if (errors == 0 && checks == BEATS) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
