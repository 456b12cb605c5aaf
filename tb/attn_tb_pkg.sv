// =============================================================================
// attn_tb_pkg.sv      Pass stimulus and value mixes for the testbenches
// =============================================================================

package attn_tb_pkg;

  import attn_model_pkg::*;

  // Value mixes, in percent of the drawn values
  typedef struct {
    int special;
    int subnormal;
    int nan;
  } mix_t;

  localparam mix_t MIX_PLAIN = '{special: 0, subnormal: 0, nan: 0};

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ===========================================================================
  // Element values
  // ===========================================================================

  function automatic logic [7:0] e4m3_value(input mix_t mix);
    logic [7:0] value;
    value[7] = 1'($urandom);
    if (chance(mix.nan)) begin
      return {value[7], 7'h7F};
    end
    if (chance(mix.subnormal)) begin
      return {value[7], 4'd0, 3'($urandom_range(7, 1))};
    end
    if (chance(mix.special)) begin
      case ($urandom_range(2))
        0:       return {value[7], 7'h00};
        1:       return {value[7], 7'h7E};
        default: return {value[7], 4'd1, 3'd0};
      endcase
    end
    value[6:3] = 4'($urandom_range(10, 4));
    value[2:0] = 3'($urandom);
    return value;
  endfunction

  function automatic logic [511:0] e4m3_vector(input mix_t mix);
    logic [511:0] vector;
    for (int element = 0; element < 64; element++) begin
      vector[8*element +: 8] = e4m3_value(mix);
    end
    return vector;
  endfunction

  // FP32 with a magnitude between 2^low and 2^(high+1)
  function automatic logic [31:0] fp32_value(input int low, input int high, input int negative,
                                             input mix_t mix);
    logic sign;
    sign = chance(negative);
    if (chance(mix.nan)) begin
      return {sign, 8'hFF, 1'b1, 22'($urandom)};
    end
    if (chance(mix.subnormal)) begin
      return {sign, 8'h00, 23'($urandom_range(32'h7FFFFF, 1))};
    end
    if (chance(mix.special)) begin
      case ($urandom_range(2))
        0:       return {sign, 31'd0};
        1:       return {sign, 8'hFF, 23'd0};
        default: return {sign, 8'hFE, 23'($urandom)};
      endcase
    end
    return {sign, 8'($urandom_range(127 + high, 127 + low)), 23'($urandom)};
  endfunction

  // Running dK or dV value in BF16
  function automatic logic [15:0] bf16_value(input mix_t mix);
    logic sign;
    sign = 1'($urandom);
    if (chance(mix.nan)) begin
      return {sign, 8'hFF, 1'b1, 6'($urandom)};
    end
    if (chance(mix.subnormal)) begin
      return {sign, 8'h00, 7'($urandom_range(127, 1))};
    end
    if (chance(mix.special)) begin
      case ($urandom_range(3))
        0:       return {sign, 15'd0};
        1:       return {sign, 8'hFF, 7'd0};
        2:       return {sign, 8'h01, 7'($urandom)};
        default: return {sign, 8'hFE, 7'($urandom)};
      endcase
    end
    return {sign, 8'($urandom_range(134, 118)), 7'($urandom)};
  endfunction

  function automatic logic [127:0] bf16_chunk(input mix_t mix);
    logic [127:0] chunk;
    for (int lane = 0; lane < 8; lane++) begin
      chunk[16*lane +: 16] = bf16_value(mix);
    end
    return chunk;
  endfunction

  // E4M3 with u = 2^n units of 2^-9, for n from 0 to 17
  function automatic logic [7:0] e4m3_power(input int n);
    if (n < 3) begin
      return 8'(1 << n);
    end
    return {1'b0, 4'(n - 2), 3'd0};
  endfunction

  // Powers of two of at most 2^17 units, largest first, that add up to total
  function automatic logic [511:0] e4m3_terms(input longint total, input bit negative);
    logic [511:0] vector;
    int           element;
    int           power;
    logic [7:0]   term;
    vector = '0;
    element = 0;
    while (total > 0) begin
      if (element == 64) begin
        $fatal(1, "attn_tb_pkg: %0d units need more than 64 terms", total);
      end
      power = 17;
      while ((longint'(1) << power) > total) begin
        power--;
      end
      term = e4m3_power(power);
      vector[8*element +: 8] = {negative, term[6:0]};
      total -= longint'(1) << power;
      element++;
    end
    return vector;
  endfunction

  // Small E4M3, at most 2^-4 in magnitude
  function automatic logic [7:0] e4m3_small();
    return {1'($urandom), 4'($urandom_range(3)), 3'($urandom)};
  endfunction

  // E4M3 up to 2^5 in magnitude, subnormals included
  function automatic logic [7:0] e4m3_wide();
    return {1'($urandom), 4'($urandom_range(12)), 3'($urandom)};
  endfunction

  // ===========================================================================
  // Real values, finite ones only
  // ===========================================================================

  function automatic real power_of_two(input int exponent);
    real value;
    value = 1.0;
    repeat (exponent < 0 ? -exponent : exponent) begin
      value = exponent < 0 ? value / 2.0 : value * 2.0;
    end
    return value;
  endfunction

  function automatic real bf16_real(input logic [15:0] value);
    real magnitude;
    if (value[14:7] == 8'hFF) begin
      return 0.0;
    end
    if (value[14:7] == 8'h00) begin
      magnitude = real'(value[6:0]) / 128.0 * power_of_two(-126);
    end
    else begin
      magnitude = (1.0 + real'(value[6:0]) / 128.0) * power_of_two(int'(value[14:7]) - 127);
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic real e4m3_real(input logic [7:0] value);
    if (e4m3_is_nan(value)) begin
      return 0.0;
    end
    return real'(e4m3_units(value)) / 512.0;
  endfunction

  // Truncated to BF16, with zero or infinity outside the normal range
  function automatic logic [15:0] real_bf16(input real value);
    logic sign;
    real  magnitude;
    int   exponent;
    sign = value < 0.0;
    magnitude = sign ? -value : value;
    if (magnitude == 0.0) begin
      return {sign, 15'd0};
    end
    exponent = 0;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    if (exponent > 127) begin
      return {sign, 8'hFF, 7'd0};
    end
    if (exponent < -126) begin
      return {sign, 15'd0};
    end
    return {sign, 8'(exponent + 127), 7'($rtoi((magnitude - 1.0) * 128.0))};
  endfunction

  function automatic int floor_log2(input real magnitude);
    int exponent;
    exponent = 0;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end
    return exponent;
  endfunction

  function automatic logic [31:0] fp32_of_integer(input int value);
    int exponent;
    exponent = floor_log2(real'(value));
    return {1'b0, 8'(exponent + 127), 23'((longint'(value) << (23 - exponent)) & 32'h7FFFFF)};
  endfunction

  // A running value whose sum with the exact product lies just below a power
  // of two. An unusable product keeps the value it had.
  function automatic logic [15:0] carry_partner(input real product, input bit far,
                                                 input logic [15:0] otherwise);
    real        magnitude;
    int         exponent;
    logic [15:0] partner;
    magnitude = product < 0.0 ? -product : product;
    if (magnitude == 0.0) begin
      return otherwise;
    end
    exponent = floor_log2(magnitude);

    // Far, the largest value below 2^(exponent+9), so the product fills its last place
    if (far) begin
      if (exponent + 8 > 127) begin
        return otherwise;
      end
      return {product < 0.0, 8'(exponent + 8 + 127), 7'h7F};
    end

    // Near, of opposite sign and rounded up from |product| - 2^(exponent-1)
    if (exponent - 1 < -126) begin
      return otherwise;
    end
    partner = real_bf16(magnitude - power_of_two(exponent - 1));
    if (bf16_real(partner) < magnitude - power_of_two(exponent - 1)) begin
      partner = partner + 16'd1;
    end
    return {product >= 0.0, partner[14:0]};
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  // ===========================================================================
  // Pass parameters
  // ===========================================================================

  // From release 1.2 an element is kept when its draw is at most
  // DROP_THRESHOLD, so 255 keeps every element, as 0 did in release 1.1
  localparam logic [7:0] KEEP_ALL = 8'd255;

  // The threshold of release 1.2 that keeps the share of elements that
  // `threshold` kept in release 1.1: (256 - T) / 256 there, (T + 1) / 256 here
  function automatic logic [7:0] threshold_of_11(input int threshold);
    return 8'(255 - threshold);
  endfunction

  function automatic pass_params_t random_params(input int keys, input int rows);
    pass_params_t params;
    params.scale     = {1'b0, 8'($urandom_range(126, 122)), 23'($urandom)};
    params.factor    = 32'h3F800000;
    params.threshold = KEEP_ALL;
    params.seed_lo   = $urandom;
    params.seed_hi   = $urandom;
    params.head      = 15'($urandom);
    params.row_base  = 16'($urandom);
    params.key_base  = $urandom & ~32'h7;
    params.rows      = 4'(rows);
    params.keys      = 16'(keys);
    return params;
  endfunction

  function automatic pass_params_t complement_generators(input pass_params_t params);
    params.seed_lo  = ~params.seed_lo;
    params.seed_hi  = ~params.seed_hi;
    params.head     = ~params.head;
    params.row_base = ~params.row_base;
    params.key_base = ~params.key_base & ~32'h7;
    return params;
  endfunction

  // ===========================================================================
  // Keep rule of release 1.2 at its edge
  // ===========================================================================

  // The specification keeps an element when its mask draw is at most
  // DROP_THRESHOLD. The bench works the rule out itself, from the draws of
  // section 2.6, and does not take it from the model. An element is at the
  // edge when its draw equals the threshold (kept) or the threshold plus
  // one (dropped); a comparison that is off by one changes it.
  typedef struct packed {
    logic [11:0] kept;      // positions with a draw equal to the threshold
    logic [11:0] dropped;   // positions with a draw one above it
  } edge_draws_t;

  // Positions below ROWS whose draws over the pass's keys meet the edge
  function automatic edge_draws_t edge_draws(input pass_params_t params);
    edge_draws_t found;
    logic [7:0]  draw;
    found = '0;
    for (int position = 0; position < 12 && position < int'(params.rows); position++) begin
      for (int key = 0; key < int'(params.keys); key++) begin
        draw = mask_draw(params, position, key);
        found.kept[position] |= draw == params.threshold;
        found.dropped[position] |= params.threshold != 8'd255 && draw == params.threshold + 8'd1;
      end
    end
    return found;
  endfunction

  // Random parameters whose draws reach both sides of the edge at one of
  // `positions` (the kept side alone at 255, which has no dropped side).
  // Each try is a new seed and key base.
  function automatic pass_params_t edge_params(input int keys, input int rows,
                                               input logic [7:0] threshold,
                                               input logic [11:0] positions);
    pass_params_t params;
    edge_draws_t  found;
    for (int tries = 0; tries < 100000; tries++) begin
      params = random_params(keys, rows);
      params.threshold = threshold;
      found = edge_draws(params);
      if ((found.kept & positions) != 0
          && (threshold == 8'd255 || (found.dropped & positions) != 0)) begin
        return params;
      end
    end
    $fatal(1, "attn_tb_pkg: no parameters put %0d keys on the edge of threshold %0d", keys,
           threshold);
    return params;
  endfunction

  // Edge elements checked at the ports in the whole run, by threshold
  int          edge_kept_count [256];
  int          edge_dropped_count [256];
  logic [11:0] edge_kept_positions = '0;
  logic [11:0] edge_dropped_positions = '0;
  int          edge_mismatches = 0;

  function automatic string edge_summary();
    string text;
    int    kept;
    int    dropped;
    kept = 0;
    dropped = 0;
    foreach (edge_kept_count[threshold]) begin
      kept += edge_kept_count[threshold];
      dropped += edge_dropped_count[threshold];
    end
    text = $sformatf("keep rule: %0d elements kept at draw = threshold, %0d dropped at draw = threshold + 1",
                     kept, dropped);
    text = {text, $sformatf(" (positions %03h and %03h);", edge_kept_positions,
                            edge_dropped_positions)};
    foreach (edge_kept_count[threshold]) begin
      if (edge_kept_count[threshold] > 0 || edge_dropped_count[threshold] > 0) begin
        text = {text, $sformatf(" T=%0d: %0d/%0d", threshold, edge_kept_count[threshold],
                                edge_dropped_count[threshold])};
      end
    end
    return text;
  endfunction

  // ===========================================================================
  // One pass with its stimulus, model and progress
  // ===========================================================================

  class attn_tb_pass;
    pass_params_t   params;
    attn_pass_model model;
    int             keys;
    int             rows;
    int             number;

    logic [511:0]   k_key [];
    logic [511:0]   v_key [];
    logic [127:0]   acc_in [];
    logic [127:0]   acc_filler [48];
    logic [63:0]    kv_filler [48];

    // Progress as seen at the ports
    int             query_taken;
    int             key_taken;
    int             out_seen;
    int             ds_seen;
    longint         first_key_cycle;
    longint         last_key_cycle;
    longint         first_query_cycle;
    longint         end_cycle;
    real            end_ns;

    // Edge elements of the keep rule whose dS was checked at a port, and
    // whether the pass must have both sides of the edge checked
    int             edge_kept;
    int             edge_dropped;
    bit             edge_required;

    function new(input pass_params_t pass_params, input int pass_number);
      params = pass_params;
      keys = int'(pass_params.keys);
      rows = int'(pass_params.rows);
      number = pass_number;
      model = new(pass_params);
      k_key = new[keys];
      v_key = new[keys];
      acc_in = new[16 * keys];
      query_taken = 0;
      key_taken = 0;
      out_seen = 0;
      ds_seen = 0;
      first_key_cycle = -1;
      last_key_cycle = -1;
      first_query_cycle = -1;
      end_cycle = -1;
      end_ns = 0.0;
      edge_kept = 0;
      edge_dropped = 0;
      edge_required = 1'b0;
    endfunction

    // dS of one element as the specification gives it with keep chosen
    function logic [15:0] ds_with_keep(input int key, input int position, input logic keep);
      logic [15:0] ds_value;
      logic [15:0] pp_value;
      scalar(params, position, dot_fp32(model.q[position], k_key[key]),
             dot_fp32(model.dout[position], v_key[key]), model.l[position], model.d[position],
             keep, ds_value, pp_value);
      return ds_value;
    endfunction

    // Judges a dS value seen at a port against the keep rule of release 1.2,
    // worked out here from the draw: an element is kept when its draw is at
    // most DROP_THRESHOLD. Elements at the edge whose dS depends on keep are
    // counted. Returns an empty string, or what was wrong.
    function string edge_check(input int key, input int position, input logic [15:0] seen);
      logic [7:0]  draw;
      logic        kept;
      logic [15:0] ds_kept;
      logic [15:0] ds_dropped;
      if (position >= rows) begin
        return "";
      end
      draw = mask_draw(params, position, key);
      if (draw != params.threshold && (params.threshold == 8'd255 || draw != params.threshold + 8'd1)) begin
        return "";
      end
      ds_kept = ds_with_keep(key, position, 1'b1);
      ds_dropped = ds_with_keep(key, position, 1'b0);
      if (ds_kept === ds_dropped) begin
        return "";
      end
      kept = draw <= params.threshold;
      if (seen !== (kept ? ds_kept : ds_dropped)) begin
        edge_mismatches++;
        return $sformatf("keep rule: pass %0d key %0d position %0d, draw %0d, threshold %0d: dS %h, expected %h (%s), %h if %s",
                         number, key, position, draw, params.threshold, seen,
                         kept ? ds_kept : ds_dropped, kept ? "kept" : "dropped",
                         kept ? ds_dropped : ds_kept, kept ? "dropped" : "kept");
      end
      if (kept) begin
        edge_kept++;
        edge_kept_count[params.threshold]++;
        edge_kept_positions[position] = 1'b1;
      end
      else begin
        edge_dropped++;
        edge_dropped_count[params.threshold]++;
        edge_dropped_positions[position] = 1'b1;
      end
      return "";
    endfunction

    // Positions among `positions` with an element on each side of the edge
    // whose dS depends on keep, so that the pass can show the edge
    function edge_draws_t edge_visible(input logic [11:0] positions);
      edge_draws_t visible;
      logic [7:0]  draw;
      visible = '0;
      for (int position = 0; position < 12 && position < rows; position++) begin
        if (positions[position]) begin
          for (int key = 0; key < keys; key++) begin
            draw = mask_draw(params, position, key);
            if ((draw == params.threshold || params.threshold != 8'd255
                 && draw == params.threshold + 8'd1)
                && ds_with_keep(key, position, 1'b1) !== ds_with_keep(key, position, 1'b0)) begin
              visible.kept[position] |= draw == params.threshold;
              visible.dropped[position] |= draw != params.threshold;
            end
          end
        end
      end
      return visible;
    endfunction

    function bit edge_ready(input logic [11:0] positions);
      edge_draws_t visible;
      visible = edge_visible(positions);
      return visible.kept != 0 && (params.threshold == 8'd255 || visible.dropped != 0);
    endfunction

    // Both sides of the edge were checked, the kept side alone at 255
    function bit edge_met();
      return edge_kept > 0 && (params.threshold == 8'd255 || edge_dropped > 0);
    endfunction

    // Rows first, since set_key works out every position's results
    function void fill(input mix_t row_mix, input mix_t key_mix, input mix_t acc_mix,
                       input mix_t scalar_mix);
      for (int position = 0; position < 12; position++) begin
        model.set_row(position, e4m3_vector(row_mix), e4m3_vector(row_mix),
                      fp32_value(-3, 3, 20, scalar_mix), fp32_value(-4, 2, 50, scalar_mix));
      end
      for (int key = 0; key < keys; key++) begin
        set_key(key, e4m3_vector(key_mix), e4m3_vector(key_mix));
      end
      for (int beat = 0; beat < 16 * keys; beat++) begin
        acc_in[beat] = bf16_chunk(acc_mix);
      end
      for (int beat = 0; beat < 48; beat++) begin
        acc_filler[beat] = random_128();
        kv_filler[beat] = random_64();
      end
    endfunction

    function void set_key(input int key, input logic [511:0] k, input logic [511:0] v);
      k_key[key] = k;
      v_key[key] = v;
      model.set_key(key, k, v);
    endfunction

    // A changed row needs every key worked out again
    function void set_row(input int position, input logic [511:0] q, input logic [511:0] dout,
                          input logic [31:0] l, input logic [31:0] d);
      model.set_row(position, q, dout, l, d);
      for (int key = 0; key < keys; key++) begin
        model.set_key(key, k_key[key], v_key[key]);
      end
    endfunction

    function int beats();
      return 16 * (keys + 3);
    endfunction

    function int query_beats();
      return 17 * rows;
    endfunction

    // Stream beat b holds chunk b mod 16 of slot b div 16
    function logic [63:0] kv_beat(input int beat);
      int key;
      int chunk;
      key = beat / 16;
      chunk = beat % 16;
      if (key < keys) begin
        return {v_key[key][32*chunk +: 32], k_key[key][32*chunk +: 32]};
      end
      return kv_filler[beat - 16 * keys];
    endfunction

    function logic [127:0] acc_beat(input int beat);
      if (beat < 48) begin
        return acc_filler[beat];
      end
      return acc_in[beat - 48];
    endfunction

    function logic [127:0] acc_expected(input int beat);
      if (beat < 48) begin
        return acc_filler[beat];
      end
      return model.acc_out(beat / 16 - 3, beat % 16, acc_in[beat - 48]);
    endfunction

    // Dot products of 1, 3, 7 or 24 terms of 448 x 448 with an exact tie, a
    // tie over an odd last bit, a tie with a sticky bit or a borrow at the
    // rounding bit. D of each row cancels one size in dp - D, which brings
    // dp's last bits out in dS. Odd keys add small products for many bits.
    function void fill_rounding();
      int           sizes [4] = '{1, 3, 7, 24};
      int           round_bits [4] = '{11, 13, 14, 16};
      logic [511:0] q;
      logic [511:0] k;
      int           variant;
      int           pattern;
      logic [31:0]  d;
      for (int position = 0; position < 12; position++) begin
        q = '0;
        for (int element = 0; element < 64; element++) begin
          q[8*element +: 8] = element < 32 ? 8'h7E : element < 36 ? 8'h08 : e4m3_small();
        end
        d = fp32_of_integer(200704 * sizes[position % 4]);
        model.set_row(position, q, q, 32'h42700000, d);
      end
      for (int key = 0; key < keys; key++) begin
        variant = (key / 2) % 4;
        pattern = (key / 8) % 4;
        k = '0;
        for (int element = 0; element < sizes[variant]; element++) begin
          k[8*element +: 8] = {1'(key / 32), 7'h7E};
        end
        k[8*32 +: 8] = (pattern == 3 ? 8'h80 : 8'h00) | e4m3_power(round_bits[variant] - 3);
        if (pattern == 1) begin
          k[8*33 +: 8] = e4m3_power(round_bits[variant] - 2);
        end
        if (pattern >= 2) begin
          k[8*34 +: 8] = 8'h01;
        end
        if (key % 2 == 1) begin
          for (int element = 36; element < 64; element++) begin
            k[8*element +: 8] = e4m3_small();
          end
        end
        set_key(key, k, k);
      end
    endfunction

    // Thirty-two terms of 448 x 448 and 32 terms of wide range, so every sum
    // rounds. With SCALE = 2^-15 and L = 196, x lies near zero and carries
    // the last bits of s, and D takes the large part out of dp - D
    function void fill_wide();
      logic [511:0] q;
      logic [511:0] k;
      for (int position = 0; position < 12; position++) begin
        q = '0;
        for (int element = 0; element < 64; element++) begin
          q[8*element +: 8] = element < 32 ? 8'h7E : e4m3_wide();
        end
        model.set_row(position, q, q, 32'h43440000, 32'h4AC40000);
      end
      for (int key = 0; key < keys; key++) begin
        for (int element = 0; element < 64; element++) begin
          k[8*element +: 8] = element < 32 ? 8'h7E : e4m3_wide();
        end
        set_key(key, k, k);
      end
    endfunction

    // Running values that make one position's sums land just below a power
    // of two, against a product of about twice their size (cancelling) on
    // even elements and far above it on odd ones. The rounding then carries
    // into the next binade for about a quarter of the draws.
    function void carry_running(input int position);
      int key;
      int element;
      for (int beat = 0; beat < 16 * keys; beat++) begin
        key = beat / 16;
        for (int e = 0; e < 4; e++) begin
          element = 4 * (beat % 16) + e;
          acc_in[beat][16*e +: 16] = carry_partner(
              bf16_real(model.ds(key, position)) * e4m3_real(model.q[position][8*element +: 8]),
              e % 2 == 1, acc_in[beat][16*e +: 16]);
          acc_in[beat][64 + 16*e +: 16] = carry_partner(
              bf16_real(model.pp(key, position)) * e4m3_real(model.dout[position][8*element +: 8]),
              e % 2 == 0, acc_in[beat][64 + 16*e +: 16]);
        end
      end
    endfunction

    // Query beat n holds word n mod 17 of row n div 17
    function logic [63:0] query_beat(input int beat);
      return model.row_beat(beat / 17, beat % 17);
    endfunction

    // dS beat m of a key holds rows 2m and 2m+1
    function logic [31:0] ds_beat(input int key, input int beat);
      return {model.ds(key, 2 * beat + 1), model.ds(key, 2 * beat)};
    endfunction
  endclass

endpackage
