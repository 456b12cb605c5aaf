// =============================================================================
// attn_accum_lanes_tb.sv      Accumulate lanes against the reference model
// =============================================================================

module attn_accum_lanes_tb;

  import attn_model_pkg::*;

  localparam int CYCLES  = 24000;
  localparam int LATENCY = 3;

  logic         clk = 1'b0;
  logic         in_valid;
  logic [3:0]   in_chunk;
  logic [127:0] in_acc;
  logic [63:0]  draws;
  logic [15:0]  ds;
  logic [15:0]  pp;
  logic         row_enable;
  logic [511:0] q_row;
  logic [511:0] do_row;
  logic [127:0] out_acc;

  logic [127:0] expected [LATENCY];
  logic         expected_known [LATENCY];

  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  attn_accum_lanes #(
    .LANES (4)
  ) dut (
    .clk        (clk),
    .in_valid   (in_valid),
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

  // Directed operand lists
  localparam logic [15:0] RUNS [20] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h0080, 16'h8080, 16'h3F80,
                           16'hBF80, 16'h3FFF, 16'hBFFF, 16'h7F7F, 16'hFF7F, 16'h7F80, 16'hFF80,
                           16'h7FC0, 16'hFFC1, 16'h4000, 16'hC001, 16'h3B80, 16'h0100};
  localparam logic [15:0] FACTORS [14] = '{16'h3F80, 16'hBF80, 16'h0000, 16'h8000, 16'h0001, 16'h7F80, 16'hFF80,
                              16'h7FC0, 16'h7F7F, 16'h0080, 16'h3FC0, 16'hC0A0, 16'h00FF, 16'h3C01};
  localparam logic [7:0] ELEMENTS [14] = '{8'h00, 8'h80, 8'h7F, 8'hFF, 8'h01, 8'h81, 8'h07, 8'h38, 8'hB8,
                              8'h7E, 8'hFE, 8'h40, 8'h08, 8'h3F};
  localparam logic [7:0] DRAW_LIST [5] = '{8'h00, 8'hFF, 8'h80, 8'h7F, 8'h01};

  // ===========================================================================
  // Operands
  // ===========================================================================

  function automatic logic [15:0] special_bf16();
    case ($urandom_range(0, 11))
      0:  return 16'h0000;
      1:  return 16'h8000;
      2:  return {1'($urandom), 8'h00, 7'($urandom_range(1, 127))};
      3:  return 16'h7F80;
      4:  return 16'hFF80;
      5:  return 16'h7FC0;
      6:  return {1'($urandom), 8'hFF, 7'($urandom_range(1, 127))};
      7:  return {1'($urandom), 8'h01, 7'($urandom)};
      8:  return {1'($urandom), 8'hFE, 7'($urandom)};
      9:  return {1'($urandom), 8'h00, 7'h01};
      10: return {1'($urandom), 8'h7F, 7'd0};
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] special_e4m3();
    case ($urandom_range(0, 9))
      0: return 8'h00;
      1: return 8'h80;
      2: return 8'h7F;
      3: return 8'hFF;
      4: return {1'($urandom), 4'd0, 3'($urandom_range(1, 7))};
      5: return {1'($urandom), 7'h7E};
      6: return {1'($urandom), 4'd7, 3'd0};
      7: return {1'($urandom), 4'($urandom_range(1, 15)), 3'd0};
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] normal_bf16(input int low, input int high);
    return {1'($urandom), 8'($urandom_range(low, high)), 7'($urandom)};
  endfunction

  // A running value whose lead lies near the product's, often of the other sign
  function automatic logic [15:0] close_running(input logic [15:0] factor, input logic [7:0] element,
                                                input int mode);
    int product_exp;
    int exponent;
    int factor_exp;
    int element_exp;
    logic sign;
    logic [6:0] mantissa;

    factor_exp  = (factor[14:7] == 0) ? 1 : int'(factor[14:7]);
    element_exp = (element[6:3] == 0) ? 1 : int'(element[6:3]);
    product_exp = factor_exp + element_exp - 7;
    sign = factor[15] ^ element[7];
    case (mode)
      // Exact image of the product when the element is a power of two
      0: begin
        exponent = product_exp;
        mantissa = factor[6:0];
        sign = !sign;
      end
      // A few units away from it
      1: begin
        exponent = product_exp;
        mantissa = factor[6:0] + 7'($urandom_range(0, 6)) - 7'd3;
        sign = !sign;
      end
      // Within a few binades
      default: begin
        exponent = product_exp + $urandom_range(0, 8) - 4;
        mantissa = 7'($urandom);
        sign = $urandom_range(0, 3) != 0 ? !sign : sign;
      end
    endcase
    if (exponent < 0) begin
      exponent = 0;
    end
    if (exponent > 255) begin
      exponent = 255;
    end
    return {sign, 8'(exponent), mantissa};
  endfunction

  function automatic logic [7:0] random_draw();
    case ($urandom_range(0, 5))
      0: return 8'h00;
      1: return 8'hFF;
      2: return 8'h01;
      3: return 8'h80;
      default: return 8'($urandom);
    endcase
  endfunction

  // ===========================================================================
  // Expected output
  // ===========================================================================

  function automatic logic [127:0] model_out();
    logic [127:0] value;
    logic [7:0]   q_element;
    logic [7:0]   do_element;
    value = in_acc;
    if (in_valid) begin
      for (int e = 0; e < 4; e++) begin
        q_element  = q_row[32*in_chunk + 8*e +: 8];
        do_element = do_row[32*in_chunk + 8*e +: 8];
        if (row_enable) begin
          value[16*e +: 16]      = sr_accumulate(in_acc[16*e +: 16], ds, q_element, draws[8*e +: 8]);
          value[64 + 16*e +: 16] = sr_accumulate(in_acc[64 + 16*e +: 16], pp, do_element, draws[32 + 8*e +: 8]);
        end
        else begin
          value[16*e +: 16]      = sr_accumulate(in_acc[16*e +: 16], 16'h0000, 8'h00, draws[8*e +: 8]);
          value[64 + 16*e +: 16] = sr_accumulate(in_acc[64 + 16*e +: 16], 16'h0000, 8'h00, draws[32 + 8*e +: 8]);
        end
      end
    end
    return value;
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic drive_cycle(input int cycle);
    int style;
    logic [7:0] element;
    logic [15:0] factor;

    in_valid   = $urandom_range(0, 99) < 85;
    in_chunk   = 4'($urandom);
    row_enable = $urandom_range(0, 99) < 90;
    draws      = {$urandom, $urandom};
    for (int b = 0; b < 8; b++) begin
      draws[8*b +: 8] = random_draw();
    end

    // Factors held for a while as in a key, sometimes special
    if (cycle % 16 == 0) begin
      ds = ($urandom_range(0, 9) == 0) ? special_bf16() : normal_bf16(100, 150);
      pp = ($urandom_range(0, 9) == 0) ? special_bf16() : normal_bf16(100, 150);
      if ($urandom_range(0, 19) == 0) begin
        ds = 16'($urandom);
        pp = 16'($urandom);
      end
    end

    // Rows changed now and then, with a share of special elements
    if (cycle % 200 == 0) begin
      for (int i = 0; i < 64; i++) begin
        q_row[8*i +: 8]  = ($urandom_range(0, 4) == 0) ? special_e4m3() : 8'($urandom);
        do_row[8*i +: 8] = ($urandom_range(0, 4) == 0) ? special_e4m3() : 8'($urandom);
      end
    end

    style = $urandom_range(0, 9);
    for (int e = 0; e < 8; e++) begin
      element = (e < 4) ? q_row[32*in_chunk + 8*e +: 8] : do_row[32*in_chunk + 8*(e-4) +: 8];
      factor  = (e < 4) ? ds : pp;
      case (style)
        0: in_acc[16*e +: 16] = 16'($urandom);
        1: in_acc[16*e +: 16] = special_bf16();
        2: in_acc[16*e +: 16] = normal_bf16(1, 254);
        3, 4: in_acc[16*e +: 16] = close_running(factor, element, 2);
        5: in_acc[16*e +: 16] = close_running(factor, element, 1);
        6: in_acc[16*e +: 16] = close_running(factor, element, 0);
        default: in_acc[16*e +: 16] = normal_bf16(110, 140);
      endcase
    end

    // Exact cancellation: element 1.0 or 2.0 against the factor's image
    if (style == 6 && $urandom_range(0, 1) == 0) begin
      for (int e = 0; e < 4; e++) begin
        q_row[32*in_chunk + 8*e +: 8]  = {1'($urandom), 4'($urandom_range(7, 8)), 3'd0};
        do_row[32*in_chunk + 8*e +: 8] = {1'($urandom), 4'($urandom_range(7, 8)), 3'd0};
        in_acc[16*e +: 16]      = close_running(ds, q_row[32*in_chunk + 8*e +: 8], 0);
        in_acc[64 + 16*e +: 16] = close_running(pp, do_row[32*in_chunk + 8*e +: 8], 0);
      end
    end
  endtask

  // Fixed operand lists, every combination through every lane
  task automatic drive_directed(input int index);
    int n;
    n = index;
    in_valid   = 1'b1;
    row_enable = 1'b1;
    in_chunk   = 4'(index);
    ds = FACTORS[n % $size(FACTORS)];
    pp = FACTORS[(n + 1) % $size(FACTORS)];
    n = n / $size(FACTORS);
    for (int e = 0; e < 8; e++) begin
      in_acc[16*e +: 16] = RUNS[(n + e) % $size(RUNS)];
      draws[8*e +: 8]    = DRAW_LIST[(n + e) % $size(DRAW_LIST)];
    end
    n = n / $size(RUNS);
    for (int e = 0; e < 4; e++) begin
      q_row[32*in_chunk + 8*e +: 8]  = ELEMENTS[(n + e) % $size(ELEMENTS)];
      do_row[32*in_chunk + 8*e +: 8] = ELEMENTS[(n + 2*e + 1) % $size(ELEMENTS)];
    end
  endtask

  // Inputs driven after the edge that ends cycle t are due after the edge
  // that ends cycle t+2, so they are compared in cycle t+3
  task automatic check_output();
    if (expected_known[LATENCY-1]) begin
      checks++;
      if (out_acc !== expected[LATENCY-1]) begin
        errors++;
        if (errors < 20) begin
          for (int e = 0; e < 8; e++) begin
            if (out_acc[16*e +: 16] !== expected[LATENCY-1][16*e +: 16]) begin
              $error("element %0d: result %h, expected %h", e, out_acc[16*e +: 16], expected[LATENCY-1][16*e +: 16]);
            end
          end
        end
      end
    end
  endtask

  task automatic step();
    for (int i = LATENCY - 1; i > 0; i--) begin
      expected[i] = expected[i-1];
      expected_known[i] = expected_known[i-1];
    end
    expected[0] = model_out();
    expected_known[0] = 1'b1;
    @(negedge clk);
    check_output();
  endtask

  initial begin
    int directed;

    for (int i = 0; i < LATENCY; i++) begin
      expected_known[i] = 1'b0;
    end
    in_valid = 1'b0;
    in_chunk = '0;
    in_acc = '0;
    draws = '0;
    ds = '0;
    pp = '0;
    row_enable = 1'b0;
    for (int i = 0; i < 128; i++) begin
      q_row[4*i +: 4] = 4'($urandom);
      do_row[4*i +: 4] = 4'($urandom);
    end
    @(negedge clk);

    // Directed operands
    directed = $size(FACTORS) * $size(RUNS) * $size(ELEMENTS);
    for (int index = 0; index < directed; index++) begin
      drive_directed(index);
      step();
    end

    // Random operands
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive_cycle(cycle);
      step();
    end

    // Drain
    for (int cycle = 0; cycle < LATENCY; cycle++) begin
      in_valid = 1'b0;
      step();
    end

    $display("%0d beats checked (%0d elements), %0d errors", checks, 8 * checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
