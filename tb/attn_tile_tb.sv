// =============================================================================
// attn_tile_tb.sv      Self-checking testbench of one attention tile
// =============================================================================

module attn_tile_tb;

  import attn_model_pkg::*;
  import attn_tb_pkg::*;

  localparam int TILE_LATENCY = 5;
  localparam int HISTORY      = 16;
  localparam int QUIET_EDGES  = 32;

  // ===========================================================================
  // Clock and ports
  // ===========================================================================

  real  period_ns = 0.909;
  logic clk = 1'b0;

  logic [63:0]  kin_kv = '0;
  logic [127:0] kin_acc = '0;
  logic         kin_kv_valid = 1'b0;
  logic         kin_acc_valid = 1'b0;
  logic         kin_load = 1'b0;
  logic         kin_wake = 1'b0;
  logic         kin_reset = 1'b1;
  logic [3:0]   kin_position = '0;
  logic [63:0]  kout_kv;
  logic [127:0] kout_acc;
  logic         kout_kv_valid;
  logic         kout_acc_valid;
  logic         kout_load;
  logic         kout_wake;
  logic         kout_reset;
  logic [3:0]   kout_position;
  logic         dsin_valid = 1'b0;
  logic [15:0]  dsin_data = '0;
  logic [3:0]   dsin_tag = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         dsout_valid;
  logic [15:0]  dsout_data;
  logic [3:0]   dsout_tag;
  logic         scan_en_out;
  logic         test_mode_out;
  logic [7:0]   scan_out;

  // The high phase is rounded down to the picosecond, so two phases add up to the period
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #((period_ns - high_ns) * 1ns);
      clk = 1'b1;
      #(high_ns * 1ns);
      clk = 1'b0;
    end
  end

  attn_tile dut (
    .clk            (clk),
    .kin_kv         (kin_kv),
    .kin_acc        (kin_acc),
    .kin_kv_valid   (kin_kv_valid),
    .kin_acc_valid  (kin_acc_valid),
    .kin_load       (kin_load),
    .kin_wake       (kin_wake),
    .kin_reset      (kin_reset),
    .kin_position   (kin_position),
    .kout_kv        (kout_kv),
    .kout_acc       (kout_acc),
    .kout_kv_valid  (kout_kv_valid),
    .kout_acc_valid (kout_acc_valid),
    .kout_load      (kout_load),
    .kout_wake      (kout_wake),
    .kout_reset     (kout_reset),
    .kout_position  (kout_position),
    .dsin_valid     (dsin_valid),
    .dsin_data      (dsin_data),
    .dsin_tag       (dsin_tag),
    .dsout_valid    (dsout_valid),
    .dsout_data     (dsout_data),
    .dsout_tag      (dsout_tag),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_en_out    (scan_en_out),
    .test_mode_out  (test_mode_out),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string test_name = "stream";
  int    errors = 0;
  int    checks = 0;
  real   deadline_ns = 20000.0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 25) begin
      $display("MISMATCH at %0.3f ns: %s", now_ns(), text);
    end
  endfunction

  function automatic void expect_equal(input logic [127:0] seen, input logic [127:0] wanted,
                                       input string what);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: got %h, expected %h", what, seen, wanted));
    end
  endfunction

  // ===========================================================================
  // Stimulus feed, one entry a cycle
  // ===========================================================================

  typedef struct {
    logic [63:0]  kv;
    logic [127:0] acc;
    logic         kv_valid;
    logic         acc_valid;
    logic         load;
    int           beat;
  } feed_t;

  // What the tile sampled at one edge, and what must leave five cycles later
  typedef struct {
    feed_t        beat;
    logic [127:0] acc_out;
    logic         wake;
    logic         reset;
    logic [3:0]   position;
    logic         ds_valid;
    logic [15:0]  ds_data;
    logic [3:0]   ds_tag;
  } sample_t;

  typedef struct {
    logic [15:0] value;
    int          key;
    int          pass;
    attn_tb_pass source;
  } own_t;

  feed_t       feed [$];
  sample_t     history [HISTORY];
  own_t        own [$];
  attn_tb_pass current = null;
  int          position = 0;
  longint      cycle = 0;
  bit          checking = 1'b0;
  longint      reset_edge = -1000;
  int          keys_seen = 0;
  int          driven_beat = -1;
  int          pass_count = 0;

  // Edges in a row with wake and reset low and no beat on kin
  int           quiet_edges = 0;
  logic [63:0]  kout_kv_held = '0;
  logic [127:0] kout_acc_held = '0;

  // dS chain traffic from the east: none, light, or eleven slots in every sixteen
  int          chain_load = 0;
  int          chain_slot = 0;
  bit          chain_busy [16];

  // A cycle without a beat, with noise in the data halves
  function automatic feed_t empty_entry();
    return '{kv: random_64(), acc: random_128(), kv_valid: 1'b0, acc_valid: 1'b0, load: 1'b0,
             beat: -1};
  endfunction

  // Beats of a pass in stream order, block style, with bubbles
  task automatic feed_pass(input attn_tb_pass pass, input int bubble_pct, input int gap);
    feed_t entry;
    repeat (gap) begin
      entry = empty_entry();
      feed.push_back(entry);
    end

    // Parameter words, then the row words of every loaded row
    for (int word = 0; word < 4 + 17 * pass.rows; word++) begin
      while (chance(bubble_pct)) begin
        entry = empty_entry();
        feed.push_back(entry);
      end
      entry.kv_valid = 1'b0;
      entry.acc_valid = 1'b0;
      entry.load = 1'b1;
      entry.beat = -1;
      entry.acc = random_128();
      case (word)
        0: begin
          entry.kv = {pass.params.factor, pass.params.scale};
          entry.acc[11:0] = {4'($urandom), 8'h00};
        end
        1: begin
          entry.kv = {pass.params.seed_hi, pass.params.seed_lo};
          entry.acc[11:0] = {4'($urandom), 8'h01};
        end
        2: begin
          entry.kv = {pass.params.key_base, pass.params.row_base, 1'b0, pass.params.head};
          entry.acc[11:0] = {4'($urandom), 8'h02};
        end
        3: begin
          entry.kv = {52'd0, pass.params.rows, pass.params.threshold};
          entry.acc[11:0] = {4'($urandom), 8'h03};
        end
        default: begin
          entry.kv = pass.query_beat(word - 4);
          entry.acc[11:0] = {4'((word - 4) / 17), 8'(8'h20 + (word - 4) % 17)};
        end
      endcase
      feed.push_back(entry);
    end

    // Stream beats: k/v for slots below N, dK/dV from slot 3
    for (int beat = 0; beat < pass.beats(); beat++) begin
      while (chance(bubble_pct)) begin
        entry = empty_entry();
        feed.push_back(entry);
      end
      entry.kv = pass.kv_beat(beat);
      entry.acc = pass.acc_beat(beat);
      entry.kv_valid = beat < 16 * pass.keys;
      entry.acc_valid = beat >= 48;
      entry.load = 1'b0;
      entry.beat = beat;

      // Below three keys some beats carry neither half, yet they still take their cycle
      if (!entry.kv_valid && !entry.acc_valid) begin
        entry.beat = -1;
      end
      feed.push_back(entry);
    end
  endtask

  task automatic feed_stall(input int cycles);
    feed_t entry;
    repeat (cycles) begin
      entry = empty_entry();
      feed.push_back(entry);
    end
  endtask

  // ===========================================================================
  // Model of one tile
  // ===========================================================================

  // The block's model restricted to this tile's position
  function automatic logic [127:0] tile_acc(input attn_tb_pass pass, input int key,
                                            input int chunk, input logic [127:0] acc_in);
    logic [127:0] acc;
    logic [63:0]  draws;
    logic [7:0]   q_element;
    logic [7:0]   do_element;
    draws = round_draws(pass.params, position, key, chunk);
    for (int e = 0; e < 4; e++) begin
      q_element = 8'h00;
      do_element = 8'h00;
      if (position < pass.rows) begin
        q_element = pass.model.q[position][8*(4*chunk + e) +: 8];
        do_element = pass.model.dout[position][8*(4*chunk + e) +: 8];
      end
      acc[16*e +: 16] = sr_accumulate(acc_in[16*e +: 16], pass.model.ds(key, position),
                                      q_element, draws[8*e +: 8]);
      acc[64 + 16*e +: 16] = sr_accumulate(acc_in[64 + 16*e +: 16],
                                           pass.model.pp(key, position), do_element,
                                           draws[32 + 8*e +: 8]);
    end
    return acc;
  endfunction

  // ===========================================================================
  // Monitor and driver
  // ===========================================================================

  function automatic bit reset_near(input longint edge_index);
    return edge_index - reset_edge <= 7;
  endfunction

  function automatic void sample_inputs();
    sample_t sample;
    own_t    value;
    sample.beat = '{kv: kin_kv, acc: kin_acc, kv_valid: kin_kv_valid, acc_valid: kin_acc_valid,
                    load: kin_load, beat: -1};
    sample.wake = kin_wake;
    sample.reset = kin_reset;
    sample.position = kin_position;
    sample.ds_valid = dsin_valid;
    sample.ds_data = dsin_data;
    sample.ds_tag = dsin_tag;
    sample.acc_out = kin_acc;
    if (kin_reset === 1'b1) begin
      reset_edge = cycle;
    end
    if ({kin_reset, kin_wake, kin_kv_valid, kin_acc_valid, kin_load} === 5'b00000) begin
      quiet_edges++;
    end
    else begin
      quiet_edges = 0;
    end

    // The feed entry driven before this edge carries the beat number
    if (kin_reset !== 1'b1 && current != null && (kin_kv_valid === 1'b1 || kin_acc_valid === 1'b1)
        && kin_load !== 1'b1) begin
      sample.beat.beat = driven_beat;
      if (kin_acc_valid === 1'b1 && driven_beat >= 48) begin
        sample.acc_out = tile_acc(current, driven_beat / 16 - 3, driven_beat % 16,
                                  kin_acc);
      end
      if (kin_kv_valid === 1'b1 && driven_beat % 16 == 15) begin
        value.value = current.model.ds(driven_beat / 16, position);
        value.key = driven_beat / 16;
        value.pass = current.number;
        value.source = current;
        own.push_back(value);
        keys_seen++;
      end
    end
    history[cycle % HISTORY] = sample;
  endfunction

  function automatic void check_stream();
    sample_t sent;
    bit      near;
    string   what;
    if (!checking || cycle < TILE_LATENCY + 1) begin
      return;
    end
    sent = history[(cycle - TILE_LATENCY) % HISTORY];
    near = reset_near(cycle);
    what = $sformatf("beat %0d", sent.beat.beat);

    // Near a reset a beat may be dropped, but none may appear
    if (near) begin
      if (sent.beat.kv_valid !== 1'b1 && kout_kv_valid !== 1'b0
          || sent.beat.acc_valid !== 1'b1 && kout_acc_valid !== 1'b0
          || sent.beat.load !== 1'b1 && kout_load !== 1'b0) begin
        fail($sformatf("kout valid bits %b%b%b near a reset, none were sent", kout_kv_valid,
                       kout_acc_valid, kout_load));
      end
      if (kout_kv_valid === 1'b1 || kout_acc_valid === 1'b1 || kout_load === 1'b1) begin
        expect_equal(kout_kv, sent.beat.kv, {what, " kout_kv near a reset"});
      end
      return;
    end

    expect_equal({kout_kv_valid, kout_acc_valid, kout_load},
                 {sent.beat.kv_valid, sent.beat.acc_valid, sent.beat.load},
                 {what, " kout valid and load bits"});
    if (sent.beat.kv_valid === 1'b1 || sent.beat.acc_valid === 1'b1 || sent.beat.load === 1'b1) begin
      expect_equal(kout_kv, sent.beat.kv, {what, " kout_kv"});
      expect_equal(kout_acc, sent.acc_out,
                   sent.beat.acc_valid === 1'b1 && sent.beat.beat >= 48
                   ? $sformatf("beat %0d (key %0d chunk %0d) kout_acc", sent.beat.beat,
                               sent.beat.beat / 16 - 3, sent.beat.beat % 16)
                   : {what, " kout_acc passed unchanged"});
    end
  endfunction

  function automatic void check_chains();
    sample_t previous;
    if (!checking || cycle < 2) begin
      return;
    end
    previous = history[(cycle - 1) % HISTORY];
    expect_equal({kout_wake, kout_reset}, {previous.wake, previous.reset}, "kout_wake and kout_reset");
    expect_equal(kout_position, 4'(previous.position + 4'd1), "kout_position");
    expect_equal({scan_en_out, test_mode_out}, {scan_en, test_mode}, "scan_en_out and test_mode_out");
  endfunction

  function automatic void check_ds_chain();
    sample_t previous;
    own_t    value;
    bit      near;
    string   edge_error;
    if (!checking || cycle < 2) begin
      return;
    end
    previous = history[(cycle - 1) % HISTORY];
    near = reset_near(cycle);

    // A slot from the east moves on unchanged
    if (previous.ds_valid === 1'b1) begin
      if (near && dsout_valid === 1'b0) begin
        return;
      end
      expect_equal({dsout_valid, dsout_tag, dsout_data}, {1'b1, previous.ds_tag, previous.ds_data},
                   "dS chain slot passed on");
      return;
    end
    if (dsout_valid === 1'b0) begin
      return;
    end
    if (dsout_valid !== 1'b1) begin
      fail($sformatf("dsout_valid is %b", dsout_valid));
      return;
    end
    if (own.size() == 0) begin
      fail($sformatf("dS %h with tag %0d in a free slot, none expected", dsout_data, dsout_tag));
      return;
    end
    value = own.pop_front();
    expect_equal({dsout_tag, dsout_data}, {4'(position), value.value},
                 $sformatf("own dS of pass %0d key %0d", value.pass, value.key));
    edge_error = value.source.edge_check(value.key, position, dsout_data);
    if (edge_error != "") begin
      fail(edge_error);
    end
  endfunction

  // The stream registers load kin_kv and the lane results at every edge of
  // the gated clock, so outputs that move while the tile is idle show a root
  // gate left open. Noise on kin_kv keeps the check sharp.
  function automatic void check_gated();
    string what;
    if (checking && quiet_edges >= QUIET_EDGES) begin
      what = $sformatf(" %0d edges into idle, root clock gate", quiet_edges);
      expect_equal(kout_kv, kout_kv_held, {"kout_kv", what});
      expect_equal(kout_acc, kout_acc_held, {"kout_acc", what});
    end
    kout_kv_held = kout_kv;
    kout_acc_held = kout_acc;
  endfunction

  function automatic void drive_inputs();
    feed_t entry;
    if (feed.size() > 0) begin
      entry = feed.pop_front();
    end
    else begin
      entry = empty_entry();
    end
    kin_kv = entry.kv;
    kin_acc = entry.acc;
    kin_kv_valid = entry.kv_valid;
    kin_acc_valid = entry.acc_valid;
    kin_load = entry.load;
    driven_beat = entry.beat;
  endfunction

  // At most eleven busy slots in every sixteen, none tagged with this position
  function automatic void drive_chain();
    if (chain_slot == 0) begin
      foreach (chain_busy[slot]) begin
        chain_busy[slot] = 1'b0;
      end
      for (int count = 0; count < (chain_load == 2 ? 11 : chain_load == 1 ? 4 : 0); count++) begin
        chain_busy[$urandom_range(15)] = 1'b1;
      end
      if (chain_load == 2 && chance(50)) begin
        foreach (chain_busy[slot]) begin
          chain_busy[slot] = slot < 11;
        end
      end
    end
    dsin_valid = chain_busy[chain_slot] && kin_reset !== 1'b1;
    dsin_data = 16'($urandom);
    dsin_tag = 4'((position + 1 + $urandom_range(14)) % 16);
    chain_slot = (chain_slot + 1) % 16;
  endfunction

  // Checks run on the rising edge and inputs change on the falling edge, so no port races the clock
  always @(posedge clk) begin : tile_domain
    cycle++;
    check_stream();
    check_chains();
    check_ds_chain();
    check_gated();
    sample_inputs();
  end

  always @(negedge clk) begin : tile_drive
    drive_inputs();
    drive_chain();
  end

  // ===========================================================================
  // Pass control
  // ===========================================================================

  function automatic attn_tb_pass make_pass(input pass_params_t params, input mix_t row_mix,
                                            input mix_t key_mix, input mix_t acc_mix,
                                            input mix_t scalar_mix);
    attn_tb_pass pass;
    pass = new(params, pass_count);
    pass_count++;
    pass.fill(row_mix, key_mix, acc_mix, scalar_mix);
    return pass;
  endfunction

  function automatic attn_tb_pass plain_pass(input int keys, input int rows);
    return make_pass(random_params(keys, rows), MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
  endfunction

  // A pass of this threshold with an element on each side of the keep
  // rule's edge at this tile's position, whose dS shows which side it is on
  function automatic attn_tb_pass edge_pass(input int keys, input logic [7:0] threshold,
                                            input logic [31:0] factor);
    pass_params_t params;
    attn_tb_pass  pass;
    do begin
      params = edge_params(keys, 12, threshold, 12'(1) << position);
      params.factor = factor;
      pass = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    end while (!pass.edge_ready(12'(1) << position));
    pass.edge_required = 1'b1;
    return pass;
  endfunction

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until the feed is empty and every dS of the row has left
  task automatic drain(input string when);
    int waited;
    wait (feed.size() == 0);
    waited = 0;
    while (own.size() > 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    clk_cycles(TILE_LATENCY + 2);
    if (own.size() > 0) begin
      fail($sformatf("%s: dS of key %0d never left the tile", when, own[0].key));
      own.delete();
    end
  endtask

  // wake leads the first load beat as it does in the block
  // Test code drives between edges, so the monitor never races it
  task automatic half_cycle();
    @(negedge clk);
  endtask

  task automatic start_feed(input attn_tb_pass pass, input int bubble_pct, input int gap);
    wait (feed.size() == 0);
    half_cycle();
    kin_wake = 1'b1;
    current = pass;
    feed_pass(pass, bubble_pct, gap);
  endtask

  // A pass that must show the keep rule's edge fails without both sides checked
  function automatic void expect_edge(input attn_tb_pass pass, input string when);
    checks++;
    if (pass.edge_required && !pass.edge_met()) begin
      fail($sformatf("%s: pass %0d with threshold %0d checked %0d kept and %0d dropped elements at the keep rule's edge, both sides expected",
                     when, pass.number, pass.params.threshold, pass.edge_kept, pass.edge_dropped));
    end
  endfunction

  task automatic run_pass(input attn_tb_pass pass, input int bubble_pct, input int gap);
    start_feed(pass, bubble_pct, gap);
    drain($sformatf("pass %0d", pass.number));
    expect_edge(pass, $sformatf("pass %0d", pass.number));
    half_cycle();
    kin_wake = 1'b0;
  endtask

  task automatic reset_tile(input int cycles, input int new_position);
    half_cycle();
    kin_reset = 1'b1;
    feed.delete();
    current = null;
    clk_cycles(2);
    half_cycle();
    position = new_position;
    kin_position = 4'(new_position);
    clk_cycles(cycles);
    half_cycle();
    kin_reset = 1'b0;
    clk_cycles(TILE_LATENCY + 4);
    own.delete();
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_stream();
    chain_load = 1;
    run_pass(plain_pass(48, 12), 20, 3);
    run_pass(plain_pass(24, 12), 10, 2);
  endtask

  // Passes of one to three keys and no gap between load and keys
  task automatic run_short();
    int keys [5] = '{1, 2, 3, 1, 8};
    chain_load = 2;
    foreach (keys[index]) begin
      run_pass(plain_pass(keys[index], 12), 0, 2);
    end
  endtask

  // The last pass complements the generator inputs of the one before, so every bit is seen at 1
  task automatic run_dropout();
    int           thresholds [4] = '{0, 255, 128, 77};
    logic [31:0]  factors [4] = '{32'h3FA00000, 32'h43800000, 32'h40000000, 32'h3FAAAAAB};
    pass_params_t params;
    chain_load = 1;
    foreach (thresholds[index]) begin
      if (index < 3) begin
        params = random_params(16, 12);
      end
      else begin
        params = complement_generators(params);
      end
      params.threshold = 8'(thresholds[index]);
      params.factor = factors[index];
      run_pass(make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN), 5, 2);
    end
    run_keep_edges();
  endtask

  // Release 1.2 keeps an element when its draw is at most DROP_THRESHOLD.
  // Thresholds 0, 1, 254 and 255 each get a pass with draws on both sides
  // of the edge at this position. Then one seed and key base, with draws
  // 0, 1, 2, 254 and 255 among its keys, runs with thresholds 254, 1, 0 and
  // 255, each loaded with the parameter words of its pass, the last two
  // passes back to back.
  task automatic run_keep_edges();
    logic [7:0]   edges [4] = '{8'd0, 8'd1, 8'd254, 8'd255};
    logic [7:0]   changes [4] = '{8'd254, 8'd1, 8'd0, 8'd255};
    logic [31:0]  factors [4] = '{32'h3FC00000, 32'h40800000, 32'h3F800000, 32'h3F8CCCCD};
    logic [7:0]   needed [5] = '{8'd0, 8'd1, 8'd2, 8'd254, 8'd255};
    pass_params_t params;
    attn_tb_pass  pass;
    attn_tb_pass  list [4];
    bit           present [5];
    bit           all_present;
    logic [7:0]   draw;
    int           tries;

    foreach (edges[index]) begin
      run_pass(edge_pass(16, edges[index], factors[index]), 5, 2);
    end

    tries = 0;
    do begin
      params = random_params(48, 12);
      present = '{default: 1'b0};
      for (int key = 0; key < 48; key++) begin
        draw = mask_draw(params, position, key);
        foreach (needed[value]) begin
          present[value] |= draw == needed[value];
        end
      end
      all_present = 1'b1;
      foreach (present[value]) begin
        all_present &= present[value];
      end

      // Each pass draws its own values, which must let the edge show
      if (all_present) begin
        foreach (changes[index]) begin
          params.threshold = changes[index];
          list[index] = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
          list[index].edge_required = 1'b1;
          all_present &= list[index].edge_ready(12'(1) << position);
        end
      end
      tries++;
    end while (!all_present && tries < 200000);
    run_pass(list[0], 5, 2);
    run_pass(list[1], 0, 2);
    start_feed(list[2], 0, 2);
    start_feed(list[3], 0, 2);
    drain("passes of thresholds 0 and 255 back to back");
    expect_edge(list[2], "threshold 0 loaded after a pass");
    expect_edge(list[3], "threshold 255 loaded right behind a pass");
    half_cycle();
    kin_wake = 1'b0;

    // Every threshold of the edge was seen on both of its sides
    foreach (edges[index]) begin
      checks++;
      if (edge_kept_count[edges[index]] == 0
          || edges[index] != 8'd255 && edge_dropped_count[edges[index]] == 0) begin
        fail($sformatf("threshold %0d: %0d kept and %0d dropped elements at the edge were checked",
                       edges[index], edge_kept_count[edges[index]],
                       edge_dropped_count[edges[index]]));
      end
    end
  endtask

  // Positions at and above ROWS have no row, and subnormal running values still flush
  task automatic run_no_row();
    int   rows [4] = '{3, 7, 8, 1};
    mix_t acc_mixed;
    acc_mixed = '{special: 15, subnormal: 40, nan: 3};
    chain_load = 1;
    foreach (rows[index]) begin
      run_pass(make_pass(random_params(6, rows[index]), MIX_PLAIN, MIX_PLAIN, acc_mixed, MIX_PLAIN),
               10, 2);
    end
  endtask

  task automatic run_special();
    mix_t         mixed;
    mix_t         acc_mixed;
    pass_params_t params;
    attn_tb_pass  pass;
    logic [511:0] plus_max;
    logic [511:0] minus_max;
    logic [31:0]  zeros [3];

    zeros = '{32'h00000000, 32'h80000000, 32'h00012345};
    chain_load = 1;
    mixed = '{special: 10, subnormal: 10, nan: 2};
    acc_mixed = '{special: 10, subnormal: 15, nan: 3};
    params = random_params(12, 12);
    params.threshold = threshold_of_11(30);
    run_pass(make_pass(params, mixed, mixed, acc_mixed, '{special: 10, subnormal: 10, nan: 5}),
             10, 2);

    plus_max = {64{8'h7E}};
    minus_max = {64{8'hFE}};
    pass = plain_pass(4, 12);
    pass.set_key(0, plus_max, plus_max);
    pass.set_key(1, minus_max, plus_max);
    pass.set_key(2, {32{16'h7EFE}}, minus_max);
    pass.set_row(position, plus_max, minus_max, 32'h4F000000, 32'h3F800000);
    run_pass(pass, 0, 2);
    pass = plain_pass(3, 12);
    pass.set_key(1, {32{16'h7F7E}}, plus_max);
    pass.set_row(position, minus_max, plus_max, 32'hCF000000, 32'h7F800000);
    run_pass(pass, 0, 2);

    params = random_params(4, 12);
    params.scale = 32'h7FC00001;
    run_pass(make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN), 0, 2);
    params = random_params(4, 12);
    params.scale = 32'hFF800000;
    params.factor = 32'h7F800000;
    params.threshold = threshold_of_11(100);
    run_pass(make_pass(params, mixed, MIX_PLAIN, acc_mixed, MIX_PLAIN), 0, 2);
    params = random_params(4, 12);
    params.scale = 32'h00400000;
    params.factor = 32'h80000000;
    params.threshold = threshold_of_11(40);
    run_pass(make_pass(params, MIX_PLAIN, mixed, acc_mixed, mixed), 0, 2);

    // p near 2^120 overflows dS and p', and a factor of 2^120 overflows dp' - D
    params = random_params(6, 12);
    params.factor = 32'h44800000;
    pass = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    pass.set_row(position, pass.model.q[position], pass.model.dout[position], 32'hC2F00000,
                 32'hC9800000);
    run_pass(pass, 0, 2);
    params = random_params(6, 12);
    params.factor = 32'h7B800000;
    pass = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    pass.set_row(position, pass.model.q[position], pass.model.dout[position], 32'h3F800000,
                 32'hFF400000);
    run_pass(pass, 0, 2);

    // L of +0, -0 and subnormal
    foreach (zeros[index]) begin
      pass = plain_pass(3, 12);
      pass.set_row(position, pass.model.q[position], pass.model.dout[position], zeros[index],
                   32'h3F000000);
      run_pass(pass, 0, 2);
    end

    // Dot products that round at exact ties, and running values that carry into the next binade
    params = random_params(64, 12);
    params.scale = 32'h38000000;
    pass = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    pass.fill_rounding();
    run_pass(pass, 0, 2);
    pass = plain_pass(64, 12);
    pass.carry_running(position);
    run_pass(pass, 0, 2);

    // Sums of many significant bits, whose last bit of s can move p
    params = random_params(1024, 12);
    params.scale = 32'h38000000;
    pass = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    pass.fill_wide();
    run_pass(pass, 0, 2);
  endtask

  // D for which key 0's dS changes when x moves up by one unit of 2^-24.
  // An L of -2^-24 gives b = -1 exactly, so the model supplies both sides.
  function automatic logic [31:0] tie_difference(input logic [31:0] scale, input logic [31:0] s,
                                                 input logic [31:0] l);
    logic [31:0] probability;
    logic [31:0] probability_up;
    real         estimate;
    logic [31:0] t;
    probability = exp2_p(scale, s, l);
    probability_up = exp2_p(scale, s, 32'hB3800000);
    if (probability[30:23] != 8'd127 || probability_up == probability) begin
      fail($sformatf("flush: p %h and %h for s %h leave no tie to place", probability,
                     probability_up, s));
      return 32'hBF000000;
    end

    // t near (1 + 2^-8) / p, then stepped onto the tie between 1 and 1 + 2^-7
    estimate = 1.00390625 / (1.0 + real'(probability[22:0]) / 8388608.0);
    t = {1'b0, 8'd126, 23'($rtoi((2.0 * estimate - 1.0) * 8388608.0) - 64)};
    repeat (128) begin
      if (bf16_mul(probability, t) != bf16_mul(probability_up, t)) begin
        return {1'b1, t[30:0]};
      end
      t++;
    end
    fail($sformatf("flush: no D splits p %h from %h", probability, probability_up));
    return 32'hBF000000;
  endfunction

  // L of -0 or a negative subnormal counts as zero, so b is 0 and not -1.
  // SCALE just below 1 and 0 < s < 1 leave the six dropped bits of a all
  // set, and D puts key 0's dS on a rounding tie, where a carry into x shows.
  task automatic run_flush();
    logic [31:0]  zeros [3] = '{32'h80000000, 32'h807FFFFF, 32'h00000000};
    pass_params_t params;
    attn_tb_pass  pass;
    logic [511:0] q;
    logic [511:0] k;
    logic [31:0]  d;
    chain_load = 1;
    foreach (zeros[index]) begin
      params = random_params(4, 12);
      params.scale = 32'h3F7FFFFF;
      pass = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
      q = pass.model.q[position];
      q[7:0] = 8'h38;
      k = '0;
      k[7:0] = {1'b0, 4'($urandom_range(6, 1)), 3'($urandom)};
      d = tie_difference(params.scale, dot_fp32(q, k), zeros[index]);
      pass.set_row(position, q, pass.model.dout[position], zeros[index], d);
      pass.set_key(0, k, '0);
      run_pass(pass, 0, 2);
    end
  endtask

  // kin_reset while keys stream, while rows load and while dS waits to leave.
  // The first pass after each reset has draws on both sides of the keep
  // rule's edge at the tile's new position.
  task automatic run_reset();
    attn_tb_pass pass;
    logic [7:0]  edges [3] = '{8'd1, 8'd254, 8'd0};
    chain_load = 1;
    for (int stage = 0; stage < 3; stage++) begin
      pass = plain_pass(10, 12);
      start_feed(pass, 10, 2);
      case (stage)
        0:       wait (keys_seen > 0 && feed.size() < 16 * 8);
        1:       wait (feed.size() < 16 * 13 + 4 + 17 * 6);
        default: wait (feed.size() == 0);
      endcase
      reset_tile(3 + 10 * stage, (position + 5) % 12);
      half_cycle();
      kin_wake = 1'b0;
      clk_cycles(20);
      run_pass(edge_pass(5, edges[stage], 32'h3FA00000), 5, 2);
    end
  endtask

  // The chain keeps moving while wake is low and the tile has gated its clock
  task automatic run_idle();
    chain_load = 2;
    clk_cycles(300);
    run_pass(plain_pass(6, 12), 0, 2);
    clk_cycles(400);
    chain_load = 1;
    clk_cycles(200);

    // wake falls right after the last beat, and what is inside still finishes
    start_feed(plain_pass(8, 12), 0, 2);
    wait (feed.size() == 0);
    half_cycle();
    kin_wake = 1'b0;
    drain("wake low with a pass inside");
    chain_load = 2;
    clk_cycles(300);
    run_pass(plain_pass(3, 12), 0, 2);
  endtask

  // A long stall mid-pass and a stall after the last k/v beat, wake held as the block does
  task automatic run_stall();
    attn_tb_pass pass;
    feed_t       rest [$];
    chain_load = 2;
    pass = plain_pass(16, 12);
    start_feed(pass, 10, 2);

    // Split the feed at key 6 and after the last k/v beat
    rest = feed;
    feed.delete();
    foreach (rest[index]) begin
      feed.push_back(rest[index]);
      if (rest[index].beat == 16 * 6 + 4) begin
        feed_stall(500);
      end
      if (rest[index].beat == 16 * pass.keys - 1) begin
        feed_stall(200);
      end
    end
    drain("stalled pass");
    half_cycle();
    kin_wake = 1'b0;
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  function automatic void finish_run();
    $display("%s", edge_summary());
    $display("test %s: %0d checks, %0d mismatches, %0d cycles", test_name, checks, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  endfunction

  initial begin : watchdog
    forever begin
      #(1000ns);
      if (now_ns() > deadline_ns || errors >= 25) begin
        if (errors < 25) begin
          fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, now_ns()));
        end
        finish_run();
      end
    end
  end

  initial begin : main
    int       seed;
    bit [1:0] pins [4];
    pins = '{2'b10, 2'b11, 2'b01, 2'b00};
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "stream":  position = 5;
      "short":   position = 0;
      "dropout": position = 3;
      "no_row":  position = 7;
      "special": position = 9;
      "reset":   position = 2;
      "idle":    position = 11;
      "flush":   position = 8;
      default:   position = 4;
    endcase
    void'($value$plusargs("position=%d", position));
    kin_position = 4'(position);

    // The test pins pulse before the reset has acted, since scan_en shifts
    // the chains of a netlist. Outputs are judged once the reset has acted.
    kin_reset = 1'b1;
    foreach (pins[step]) begin
      half_cycle();
      {scan_en, test_mode} = pins[step];
      @(posedge clk);
      expect_equal({scan_en_out, test_mode_out}, pins[step], "scan_en_out and test_mode_out");
    end
    clk_cycles(8);
    checking = 1'b1;
    clk_cycles(12);
    half_cycle();
    kin_reset = 1'b0;
    clk_cycles(TILE_LATENCY + 4);

    case (test_name)
      "stream":  run_stream();
      "short":   run_short();
      "dropout": run_dropout();
      "no_row":  run_no_row();
      "special": run_special();
      "reset":   run_reset();
      "idle":    run_idle();
      "stall":   run_stall();
      "flush":   run_flush();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase
    clk_cycles(20);
    finish_run();
  end

endmodule
