// =============================================================================
// attn_dot_lanes_tb.sv      Unit testbench of the dot lanes
// =============================================================================

module attn_dot_lanes_tb;

  import attn_model_pkg::*;

  parameter int LANES = attn_pkg::LANES;
  parameter int KEYS  = 3000;

  localparam int STEPS   = 4 / LANES;
  localparam int LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst;
  logic         in_valid;
  logic [3:0]   in_chunk;
  logic [63:0]  in_kv;
  logic [511:0] q_row;
  logic [511:0] do_row;
  logic         out_valid;
  logic [31:0]  out_s;
  logic [31:0]  out_dp;

  always #1 clk = ~clk;

  attn_dot_lanes #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_chunk  (in_chunk),
    .in_kv     (in_kv),
    .q_row     (q_row),
    .do_row    (do_row),
    .out_valid (out_valid),
    .out_s     (out_s),
    .out_dp    (out_dp)
  );

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  typedef struct {
    logic [31:0] s;
    logic [31:0] dp;
    longint      due;
    int          key;
  } result_t;

  result_t expected [$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      key_count = 0;

  // Outputs are sampled before the edge updates them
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
          if (want.due != cycle || out_s !== want.s || out_dp !== want.dp) begin
            $error("key %0d: got s %h dp %h at cycle %0d, expected s %h dp %h at cycle %0d",
                   want.key, out_s, out_dp, cycle, want.s, want.dp, want.due);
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
    SUM_NAN,
    SUM_ZERO,
    SUM_NEGATIVE,
    SUM_EXACT,
    SUM_ROUNDED,
    TIE_DOWN,
    TIE_UP,
    SUM_LARGE,
    SUM_SMALLEST,
    CORNERS
  } corner_t;

  int    corner_count [CORNERS];
  string corner_name [CORNERS] = '{
    "NaN", "zero", "negative", "exact", "rounded", "tie to even below", "tie to even above",
    "above 2^22", "2^-18"
  };

  task automatic cover_dot(input logic [511:0] row, input logic [511:0] key);
    longint sum;
    longint magnitude;
    logic   nan_seen;
    int     top;
    longint below;
    longint half;

    sum = 0;
    nan_seen = 1'b0;
    for (int e = 0; e < 64; e++) begin
      nan_seen = nan_seen | e4m3_is_nan(row[8*e +: 8]) | e4m3_is_nan(key[8*e +: 8]);
      sum = sum + e4m3_units(row[8*e +: 8]) * e4m3_units(key[8*e +: 8]);
    end
    if (nan_seen) begin
      corner_count[SUM_NAN]++;
      return;
    end
    if (sum == 0) begin
      corner_count[SUM_ZERO]++;
      return;
    end
    if (sum < 0) begin
      corner_count[SUM_NEGATIVE]++;
    end
    magnitude = (sum < 0) ? -sum : sum;
    top = 0;
    for (int bit_index = 0; bit_index < 63; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
      end
    end
    if (magnitude == 1) begin
      corner_count[SUM_SMALLEST]++;
    end
    if (top >= 40) begin
      corner_count[SUM_LARGE]++;
    end
    if (top < 24) begin
      corner_count[SUM_EXACT]++;
      return;
    end
    below = magnitude & ((longint'(1) << (top - 23)) - 1);
    half = longint'(1) << (top - 24);
    if (below == half) begin
      corner_count[magnitude[top - 23] ? TIE_UP : TIE_DOWN]++;
    end
    else if (below != 0) begin
      corner_count[SUM_ROUNDED]++;
    end
    else begin
      corner_count[SUM_EXACT]++;
    end
  endtask

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic logic [7:0] e4m3_power(input int exponent);
    if (exponent >= -6) begin
      return 8'((exponent + 7) << 3);
    end
    return 8'(1 << (exponent + 9));
  endfunction

  function automatic logic [7:0] random_finite();
    logic [7:0] value;
    value = 8'($urandom);
    if (value[6:0] == 7'h7F) begin
      value[0] = 1'b0;
    end
    return value;
  endfunction

  function automatic logic [7:0] random_element(input int mode);
    case (mode)
      // Extremes and signed zeros
      1: begin
        case ($urandom % 4)
          0: return 8'h7E;
          1: return 8'hFE;
          2: return 8'h00;
          default: return 8'h80;
        endcase
      end
      // Subnormals
      2: return {1'($urandom), 4'd0, 3'($urandom)};
      // Mostly zero
      3: return ($urandom % 8 == 0) ? random_finite() : 8'h00;
      default: return random_finite();
    endcase
  endfunction

  // A product of 2^exponent units of 2^-18 at one element
  task automatic place_power(inout logic [511:0] row, inout logic [511:0] key, input int element,
                             input int exponent, input logic negative);
    int low;
    int high;
    int first;
    low = (exponent - 8 > -9) ? exponent - 8 : -9;
    high = (exponent + 9 < 8) ? exponent + 9 : 8;
    first = low + int'($urandom % (high - low + 1));
    row[8*element +: 8] = e4m3_power(first) | {negative, 7'd0};
    key[8*element +: 8] = e4m3_power(exponent - first);
  endtask

  // One operand pair of a dot product
  task automatic make_pair(input int mode, output logic [511:0] row, output logic [511:0] key);
    for (int e = 0; e < 64; e++) begin
      row[8*e +: 8] = random_element(mode);
      key[8*e +: 8] = random_element(mode);
    end

    // Pairs of products that cancel exactly
    if (mode == 4) begin
      for (int e = 0; e < 64; e += 2) begin
        row[8*e + 8 +: 8] = row[8*e +: 8] ^ 8'h80;
        key[8*e + 8 +: 8] = key[8*e +: 8];
      end
      if ($urandom % 2 == 0) begin
        row[8*($urandom % 64) +: 8] = e4m3_power(-9 + int'($urandom % 3));
      end
    end

    // A large product, perhaps its last place, and exactly half of it
    if (mode == 5) begin
      int     big;
      longint units;
      int     top;
      row = '0;
      key = '0;
      big = $urandom % 64;
      row[8*big +: 8] = {1'($urandom), 4'(10 + $urandom % 5), 3'($urandom)};
      key[8*big +: 8] = {1'($urandom), 4'(10 + $urandom % 5), 3'($urandom)};
      units = e4m3_units(row[8*big +: 8]) * e4m3_units(key[8*big +: 8]);
      units = (units < 0) ? -units : units;
      top = 0;
      for (int bit_index = 0; bit_index < 63; bit_index++) begin
        if (units[bit_index]) begin
          top = bit_index;
        end
      end
      place_power(row, key, (big + 1) % 64, top - 42, units < 0);
      if ($urandom % 2 == 0) begin
        place_power(row, key, (big + 2) % 64, top - 41, units < 0);
      end
      if ($urandom % 2 == 0) begin
        row[8*((big + 1) % 64) +: 8] = row[8*((big + 1) % 64) +: 8] ^ 8'h80;
      end
      if ($urandom % 2 == 0) begin
        row[8*big +: 8] = row[8*big +: 8] ^ 8'h80;
      end
    end

    // A NaN anywhere
    if (mode == 6) begin
      if ($urandom % 2 == 0) begin
        row[8*($urandom % 64) +: 8] = {1'($urandom), 7'h7F};
      end
      else begin
        key[8*($urandom % 64) +: 8] = {1'($urandom), 7'h7F};
      end
    end
  endtask

  // Idle cycles carry junk that must be ignored
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_chunk = 4'($urandom);
      in_kv = {$urandom, $urandom};
    end
  endtask

  function automatic int random_gap();
    int draw;
    draw = $urandom % 100;
    if (draw < 70) begin
      return 0;
    end
    if (draw < 95) begin
      return 1 + $urandom % 3;
    end
    return 8 + $urandom % 40;
  endfunction

  // The rows change with chunk 0, after the last chunk of the previous key
  task automatic send_key(input logic [511:0] q, input logic [511:0] dout, input logic [511:0] k,
                          input logic [511:0] v, input logic with_gaps);
    for (int chunk = 0; chunk < 16; chunk++) begin
      if (with_gaps && chunk != 0) begin
        idle(random_gap());
      end
      for (int step = 0; step < STEPS; step++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_chunk = 4'(chunk);
        in_kv = {v[32*chunk +: 32], k[32*chunk +: 32]};
        if (chunk == 0 && step == 0) begin
          q_row = q;
          do_row = dout;
        end
        if (chunk == 15 && step == STEPS - 1) begin
          result_t entry;
          entry.s = dot_fp32(q, k);
          entry.dp = dot_fp32(dout, v);
          cover_dot(q, k);
          cover_dot(dout, v);
          entry.due = cycle + longint'(LATENCY);
          entry.key = key_count;
          expected.push_back(entry);
        end
      end
    end
    key_count++;
  endtask

  // ===========================================================================
  // Directed keys with known results
  // ===========================================================================

  task automatic directed(input logic [7:0] q_fill, input logic [7:0] k_fill,
                          input logic [47:0] leading_pairs, input logic [31:0] want);
    logic [511:0] q;
    logic [511:0] k;
    for (int e = 0; e < 64; e++) begin
      q[8*e +: 8] = q_fill;
      k[8*e +: 8] = k_fill;
    end
    for (int e = 0; e < 3; e++) begin
      q[8*e +: 8] = leading_pairs[16*e + 8 +: 8];
      k[8*e +: 8] = leading_pairs[16*e +: 8];
    end
    if (dot_fp32(q, k) !== want) begin
      $error("model gives %h for a directed key, expected %h", dot_fp32(q, k), want);
      errors++;
    end
    send_key(q, q, k, k, 1'b0);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [511:0] q;
    logic [511:0] dout;
    logic [511:0] k;
    logic [511:0] v;
    int           mode;

    rst = 1'b1;
    in_valid = 1'b0;
    in_chunk = '0;
    in_kv = '0;
    q_row = '0;
    do_row = '0;
    idle(4);
    rst = 1'b0;
    idle(2);

    // Pairs are (q, k) for elements 2, 1 and 0
    directed(8'h38, 8'h38, {16'h3838, 16'h3838, 16'h3838}, 32'h42800000);
    directed(8'h7E, 8'h7E, {16'h7E7E, 16'h7E7E, 16'h7E7E}, 32'h4B440000);
    directed(8'h38, 8'hB8, {16'h38B8, 16'h38B8, 16'h38B8}, 32'hC2800000);
    directed(8'h00, 8'h00, {16'h0000, 16'h0000, 16'h0181}, 32'hB6800000);
    directed(8'h00, 8'h00, {16'h0000, 16'h0000, 16'h7E7E}, 32'h48440000);
    directed(8'h38, 8'h38, {16'h3838, 16'h3838, 16'h7F00}, 32'h7FC00000);
    directed(8'h00, 8'h00, {16'h0000, 16'h0000, 16'h80FF}, 32'h7FC00000);
    directed(8'h38, 8'h00, {16'h0000, 16'h0000, 16'h8038}, 32'h00000000);
    directed(8'h38, 8'h38, {16'h0000, 16'h0000, 16'hB8B8}, 32'h42780000);

    // Ties to even, down then up
    directed(8'h00, 8'h00, {16'h0000, 16'h1820, 16'h7E7E}, 32'h48440000);
    directed(8'h00, 8'h00, {16'h0838, 16'h1820, 16'h7E7E}, 32'h48440002);
    idle(10);

    for (int key = 0; key < KEYS; key++) begin
      // Keep the rows for a while, as a pass does
      if (key % 4 == 0 || $urandom % 3 == 0) begin
        mode = $urandom % 8;
        make_pair(mode, q, k);
        make_pair(mode, dout, v);
      end
      else begin
        for (int e = 0; e < 64; e++) begin
          k[8*e +: 8] = random_element(mode < 4 ? mode : 0);
          v[8*e +: 8] = random_element(mode < 4 ? mode : 0);
        end
      end
      send_key(q, dout, k, v, key % 3 != 0);
      if ($urandom % 4 == 0) begin
        idle(random_gap());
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
    $display("%0d keys checked at %0d lanes", checked, LANES);
    $display("BENCH PASS");
    $finish;
  end

endmodule
