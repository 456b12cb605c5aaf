// =============================================================================
// attn_top_units_tb.sv      Sequencer, loader, collector and core reset
// =============================================================================

module attn_top_units_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import attn_pkg::*;

  localparam real CLK_HALF = 0.4545;

  typedef struct {
    logic [63:0]  kv;
    logic [127:0] acc;
    logic         kv_valid;
    logic         acc_valid;
    logic         load;
    longint       edge_number;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         core_rst_n;
  logic         rst;

  // Configuration side, played by the bench
  logic         request;
  logic         notice_ack;
  logic [15:0]  keys;
  logic [3:0]   rows;
  logic [31:0]  scale;
  logic [31:0]  drop_factor;
  logic [7:0]   drop_threshold;
  logic [31:0]  seed_lo;
  logic [31:0]  seed_hi;
  logic [14:0]  head;
  logic [15:0]  row_base;
  logic [31:3]  key_base;

  // Core
  logic         core_ack;
  logic         core_notice;
  logic         core_notice_request;
  logic         take;
  logic         start;
  logic         idle;
  logic         busy;
  logic         gate_enable;
  logic         gated_clk;
  logic         pace;
  logic         pace_next;
  logic         load_done;
  logic         key_accept;
  logic         key_kv_valid;
  logic         key_acc_valid;
  logic         ds_done;

  // Stream ports
  logic         key_in_valid;
  logic         key_in_ready;
  logic [63:0]  key_in_kv;
  logic [127:0] key_in_acc;
  logic         query_valid;
  logic         query_ready;
  logic [63:0]  query_data;
  logic [63:0]  kin_kv;
  logic [127:0] kin_acc;
  logic         kin_kv_valid;
  logic         kin_acc_valid;
  logic         kin_load;
  logic         dsin_valid;
  logic [15:0]  dsin_data;
  logic [3:0]   dsin_tag;
  logic         ds_valid;
  logic [31:0]  ds_data;

  always #(CLK_HALF) clk = ~clk;

  // ===========================================================================
  // Units under test, wired as in the top
  // ===========================================================================

  attn_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  assign rst = ~core_rst_n;

  attn_start_sync u_start_sync (
    .clk            (clk),
    .rst            (rst),
    .request        (request),
    .notice_ack     (notice_ack),
    .ack            (core_ack),
    .notice         (core_notice),
    .notice_request (core_notice_request),
    .idle           (idle),
    .take           (take)
  );

  attn_sequencer u_sequencer (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_sync_n    (core_rst_n),
    .take          (take),
    .start         (start),
    .idle          (idle),
    .busy          (busy),
    .gate_enable   (gate_enable),
    .keys          (keys),
    .pace          (pace),
    .pace_next     (pace_next),
    .load_done     (load_done),
    .key_in_valid  (key_in_valid),
    .key_ready     (key_in_ready),
    .key_accept    (key_accept),
    .key_kv_valid  (key_kv_valid),
    .key_acc_valid (key_acc_valid),
    .ds_done       (ds_done)
  );

  attn_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  attn_query_loader u_loader (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_sync_n     (core_rst_n),
    .start          (start),
    .rows           (rows),
    .scale          (scale),
    .drop_factor    (drop_factor),
    .drop_threshold (drop_threshold),
    .seed_lo        (seed_lo),
    .seed_hi        (seed_hi),
    .head           (head),
    .row_base       (row_base),
    .key_base       (key_base),
    .pace           (pace),
    .pace_next      (pace_next),
    .query_valid    (query_valid),
    .query_ready    (query_ready),
    .query_data     (query_data),
    .load_done      (load_done),
    .key_accept     (key_accept),
    .key_kv_valid   (key_kv_valid),
    .key_acc_valid  (key_acc_valid),
    .key_in_kv      (key_in_kv),
    .key_in_acc     (key_in_acc),
    .kin_kv         (kin_kv),
    .kin_acc        (kin_acc),
    .kin_kv_valid   (kin_kv_valid),
    .kin_acc_valid  (kin_acc_valid),
    .kin_load       (kin_load)
  );

  attn_ds_collector u_collector (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (start),
    .keys       (keys),
    .done       (ds_done),
    .dsin_valid (dsin_valid),
    .dsin_data  (dsin_data),
    .dsin_tag   (dsin_tag),
    .ds_valid   (ds_valid),
    .ds_data    (ds_data)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int          errors = 0;
  longint      edge_count = 0;
  int          takes = 0;
  int          takes_before;
  longint      take_edge;
  longint      release_edge = -1;
  longint      idle_edge = -1;
  longint      last_accept_edge;
  longint      last_ds_edge;
  longint      busy_fall_edge;
  int          accepted_keys;
  int          accepted_rows;
  int          ds_beats;
  int          pass_keys;
  int          pass_rows;
  int          key_probability = 100;
  int          query_probability = 100;
  int          stall_at_beat = -1;
  int          stall_cycles = 0;
  int          gated_edges = 0;
  int          strays = 0;
  int          ds_delay = 0;
  bit          stream_on = 1'b0;

  int          accepted_keys_seen;
  bit          key_accepted_last;
  bit          rst_last = 1'b1;
  bit          busy_last = 1'b0;
  bit          in_reset = 1'b1;
  int          key_beat_index;
  int          query_beat_index;
  int          stall_left;

  beat_t       expected_port [$];
  logic [31:0] expected_ds [$];
  localparam int RING = 256;

  logic [15:0] chain_value [TILES][RING];
  longint      chain_ready [TILES][RING];
  int          chain_first [TILES];
  int          chain_count [TILES];
  logic [15:0] ds_value [int][TILES];
  logic [63:0] row_data [TILES][ROW_WORDS];

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  always @(posedge gated_clk) gated_edges++;

  // Configuration side acknowledges the reset notice after a crossing delay
  logic [5:0] notice_delay = '0;

  always @(posedge clk) begin
    notice_delay <= {notice_delay[4:0], core_notice_request};
    notice_ack   <= notice_delay[5];
  end

  // ===========================================================================
  // Sources, driven at the falling edge
  // ===========================================================================

  always @(negedge clk) begin
    if (!(key_in_valid && !key_accepted_last)) begin
      key_in_kv  = {$urandom, $urandom};
      key_in_acc = {$urandom, $urandom, $urandom, $urandom};
      if (stall_left > 0) begin
        stall_left--;
        key_in_valid = 1'b0;
      end else begin
        key_in_valid = stream_on && (($urandom % 100) < key_probability);
      end
    end
    if (stream_on && query_beat_index < pass_rows * ROW_WORDS) begin
      query_data  = row_data[query_beat_index / ROW_WORDS][query_beat_index % ROW_WORDS];
      query_valid = ($urandom % 100) < query_probability;
    end else begin
      query_data  = {$urandom, $urandom};
      query_valid = stream_on && (($urandom % 4) == 0);
    end
  end

  // dS chain into the collector: one value a cycle, each position in key order
  int candidates [$];
  int pick;

  always @(negedge clk) begin
    candidates.delete();
    dsin_valid = 1'b0;
    dsin_data  = $urandom;
    dsin_tag   = $urandom;
    for (int p = 0; p < TILES; p++)
      if (chain_count[p] != 0 && chain_ready[p][chain_first[p]] <= edge_count)
        candidates.push_back(p);
    if (candidates.size() != 0) begin
      pick       = candidates[$urandom % candidates.size()];
      dsin_valid = 1'b1;
      dsin_tag   = 4'(pick);
      dsin_data  = chain_value[pick][chain_first[pick]];
      chain_first[pick] = (chain_first[pick] + 1) % RING;
      chain_count[pick]--;
    end else if (strays > 0) begin
      strays--;
      dsin_valid = 1'b1;
    end
  end

  // ===========================================================================
  // Checks at the rising edge, on the values of the cycle that ends
  // ===========================================================================

  always @(posedge clk) begin
    beat_t seen;
    edge_count++;

    // Reset release and end of pass, from the values before this edge
    if (rst_last && !rst) begin
      release_edge = edge_count - 1;
      idle_edge    = -1;
    end
    if (idle && !rst && idle_edge < 0)
      idle_edge = edge_count;
    if (busy_last && !busy && !rst)
      busy_fall_edge = edge_count;
    rst_last  = rst;
    busy_last = busy;

    key_accepted_last   = key_in_valid && key_in_ready;

    // Port register into tile 0
    if (in_reset) begin
      // the reset clears what was under way
    end else if (kin_load || kin_kv_valid || kin_acc_valid) begin
      if (expected_port.size() == 0) begin
        check(0, $sformatf("edge %0d: unexpected beat into tile 0", edge_count));
      end else begin
        seen = expected_port.pop_front();
        check(seen.load == kin_load && seen.kv_valid == kin_kv_valid && seen.acc_valid == kin_acc_valid,
              $sformatf("edge %0d: beat flags %b%b%b, expected %b%b%b", edge_count,
                        kin_load, kin_kv_valid, kin_acc_valid, seen.load, seen.kv_valid, seen.acc_valid));
        check(seen.edge_number < 0 || seen.edge_number == edge_count,
              $sformatf("edge %0d: beat expected at edge %0d", edge_count, seen.edge_number));
        if (seen.load || seen.kv_valid)
          check(kin_kv == seen.kv, $sformatf("edge %0d: kin_kv %h, expected %h", edge_count, kin_kv, seen.kv));
        if (seen.load)
          check(kin_acc == seen.acc, $sformatf("edge %0d: load address %h, expected %h", edge_count,
                                               kin_acc[11:0], seen.acc[11:0]));
        if (seen.acc_valid)
          check(kin_acc == seen.acc, $sformatf("edge %0d: kin_acc differs", edge_count));

        // k/v chunk 15 of a key: its dS values start on the chain
        if (seen.kv_valid && !seen.load && seen.edge_number >= 0 && ((accepted_keys_seen % 16) == 15))
          schedule_ds(accepted_keys_seen / 16);
        if (!seen.load)
          accepted_keys_seen++;
      end
    end else if (expected_port.size() != 0 && expected_port[0].edge_number >= 0) begin
      check(expected_port[0].edge_number > edge_count,
            $sformatf("edge %0d: beat missing", edge_count));
    end

    // Transfers accepted at this edge
    if (key_in_valid && key_in_ready) begin
      beat_t b;
      int slot;
      slot        = accepted_keys / 16;
      b.kv        = key_in_kv;
      b.acc       = key_in_acc;
      b.kv_valid  = slot < pass_keys;
      b.acc_valid = slot >= 3;
      b.load      = 1'b0;
      b.edge_number = edge_count + 1;
      if (b.kv_valid || b.acc_valid)
        expected_port.push_back(b);
      else
        accepted_keys_seen++;
      accepted_keys++;
      last_accept_edge = edge_count;
      check(accepted_keys <= 16 * (pass_keys + 3), "more key beats accepted than the pass holds");
      if (accepted_keys == stall_at_beat)
        stall_left = stall_cycles;
    end

    if (query_valid && query_ready) begin
      beat_t b;
      b.kv        = query_data;
      b.acc       = {116'd0, 4'(accepted_rows / ROW_WORDS), 8'(LOAD_ROW + 8'(accepted_rows % ROW_WORDS))};
      b.kv_valid  = 1'b0;
      b.acc_valid = 1'b0;
      b.load      = 1'b1;
      b.edge_number = edge_count + 1;
      check(query_data == row_data[accepted_rows / ROW_WORDS][accepted_rows % ROW_WORDS],
            "bench query source out of order");
      expected_port.push_back(b);
      accepted_rows++;
      query_beat_index++;
      check(accepted_rows <= pass_rows * ROW_WORDS, "more query beats accepted than the pass holds");
    end

    // dS output
    if (ds_valid && !in_reset) begin
      if (expected_ds.size() == 0) begin
        check(0, $sformatf("edge %0d: unexpected dS beat", edge_count));
      end else begin
        logic [31:0] want;
        want = expected_ds.pop_front();
        check(ds_data == want, $sformatf("edge %0d: dS beat %h, expected %h", edge_count, ds_data, want));
      end
      ds_beats++;
      last_ds_edge = edge_count;
    end

    // Pass state
    if (take) begin
      takes++;
      take_edge = edge_count;
      check(release_edge >= 0 && edge_count >= release_edge + 16,
            $sformatf("take at edge %0d, %0d edges after the reset release", edge_count,
                      edge_count - release_edge));
      queue_parameters();
    end
  end

  // ===========================================================================
  // Expected sequences
  // ===========================================================================

  task automatic queue_parameters();
    beat_t b;
    logic [63:0] words [4];
    words[0] = {drop_factor, scale};
    words[1] = {seed_hi, seed_lo};
    words[2] = {key_base, 3'd0, row_base, 1'b0, head};
    words[3] = {52'd0, rows, drop_threshold};
    for (int i = 0; i < 4; i++) begin
      b.kv          = words[i];
      b.acc         = {120'd0, 8'(i)};
      b.kv_valid    = 1'b0;
      b.acc_valid   = 1'b0;
      b.load        = 1'b1;
      b.edge_number = take_edge + 3 + i;
      expected_port.push_back(b);
    end
  endtask

  // Values of key j reach the collector with a skew that grows with position
  task automatic schedule_ds(input int key);
    for (int p = 0; p < TILES; p++) begin
      int     slot;
      longint ready;
      ready = edge_count + 6 + 5 * p + ($urandom % 14) + ds_delay;
      if (chain_count[p] != 0 && chain_ready[p][(chain_first[p] + chain_count[p] - 1) % RING] >= ready)
        ready = chain_ready[p][(chain_first[p] + chain_count[p] - 1) % RING] + 1;
      slot = (chain_first[p] + chain_count[p]) % RING;
      chain_value[p][slot] = 16'($urandom);
      chain_ready[p][slot] = ready;
      chain_count[p]++;
      ds_value[key][p] = chain_value[p][slot];
    end
    for (int m = 0; m < TILES / 2; m++)
      expected_ds.push_back({ds_value[key][2*m+1], ds_value[key][2*m]});
  endtask

  // ===========================================================================
  // Configuration side and passes
  // ===========================================================================

  task automatic set_parameters(input int n, input int row_count);
    keys           = 16'(n);
    rows           = 4'(row_count);
    scale          = $urandom;
    drop_factor    = $urandom;
    drop_threshold = $urandom;
    seed_lo        = $urandom;
    seed_hi        = $urandom;
    head           = $urandom;
    row_base       = $urandom;
    key_base       = $urandom;
    for (int r = 0; r < TILES; r++)
      for (int w = 0; w < ROW_WORDS; w++)
        row_data[r][w] = {$urandom, $urandom};
  endtask

  // Four-phase request as the configuration domain drives it
  task automatic raise_request();
    @(negedge clk);
    while (core_ack) @(negedge clk);
    request = 1'b1;
  endtask

  task automatic await_take();
    int cycles;
    cycles = 0;
    while (!core_ack && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    check(core_ack, "request not taken");
    request = 1'b0;
  endtask

  task automatic open_pass(input int n, input int row_count);
    pass_keys        = n;
    pass_rows        = row_count;
    accepted_keys    = 0;
    accepted_keys_seen = 0;
    accepted_rows    = 0;
    query_beat_index = 0;
    ds_beats         = 0;
    busy_fall_edge   = -1;
    last_ds_edge     = -1;
    stream_on        = 1'b1;
  endtask

  task automatic finish_pass(input string name);
    longint expected_end;
    int cycles;
    cycles = 0;
    while (busy_fall_edge < 0 && cycles < 20000) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    check(busy_fall_edge >= 0, $sformatf("%s: pass did not end", name));
    check(accepted_keys == 16 * (pass_keys + 3), $sformatf("%s: %0d key beats accepted", name, accepted_keys));
    check(accepted_rows == ROW_WORDS * pass_rows, $sformatf("%s: %0d query beats accepted", name, accepted_rows));
    check(ds_beats == 6 * pass_keys, $sformatf("%s: %0d dS beats", name, ds_beats));
    check(expected_port.size() == 0 || expected_port[0].edge_number > edge_count,
          $sformatf("%s: beats missing into tile 0", name));
    check(expected_ds.size() == 0, $sformatf("%s: dS beats missing", name));
    // The drain ends 61 edges after the last acceptance, the collector one
    // edge after its last beat
    expected_end = (last_accept_edge + BLOCK_LATENCY + 1 > last_ds_edge + 1) ? last_accept_edge + BLOCK_LATENCY + 1
                                                                               : last_ds_edge + 1;
    check(busy_fall_edge == expected_end + 1,
          $sformatf("%s: busy fell at edge %0d, expected %0d (last beat %0d, last dS %0d)", name,
                    busy_fall_edge, expected_end + 1, last_accept_edge, last_ds_edge));
    stream_on = 1'b0;
  endtask

  task automatic run_pass(input int n, input int row_count, input string name);
    set_parameters(n, row_count);
    raise_request();
    await_take();
    open_pass(n, row_count);
    finish_pass(name);
  endtask

  // The gate stays shut while the core is idle
  task automatic check_gate_idle(input string name);
    int previous;
    repeat (2) @(posedge clk);
    previous = gated_edges;
    repeat (100) @(posedge clk);
    check(gated_edges == previous, $sformatf("%s: gated clock runs while idle", name));
  endtask

  // Asserts rst_n in the middle of a cycle and checks the stream handshakes
  task automatic core_reset(input real width, input string name);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    check(!key_in_ready && !query_ready, $sformatf("%s: ready not forced low at the assertion", name));
    in_reset  = 1'b1;
    stream_on = 1'b0;
    expected_port.delete();
    expected_ds.delete();
    for (int p = 0; p < TILES; p++)
      chain_count[p] = 0;
    #(width);
    rst_n = 1'b1;
    wait_release();
    in_reset = 1'b0;
  endtask

  task automatic wait_release();
    longint previous;
    previous = release_edge;
    while (release_edge == previous) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    rst_n          = 1'b0;
    request        = 1'b0;
    key_in_valid   = 1'b0;
    query_valid    = 1'b0;
    dsin_valid     = 1'b0;
    stall_left     = 0;
    set_parameters(1, 1);
    for (int p = 0; p < TILES; p++) begin
      chain_first[p] = 0;
      chain_count[p] = 0;
    end
    repeat (10) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    wait_release();
    in_reset = 1'b0;

    // The reset reaches the gated registers, which start at X here
    check(kin_load === 1'b0 && kin_kv_valid === 1'b0 && kin_acc_valid === 1'b0,
          "port register valid bits not cleared by the first reset");
    check(ds_valid === 1'b0 && key_in_ready === 1'b0 && query_ready === 1'b0 && busy === 1'b0,
          "dS valid, ready or busy not cleared by the first reset");
    check(u_loader.parameter_phase === 1'b0 && u_sequencer.drain_phase === 1'b0 &&
          u_sequencer.key_done === 1'b0 && u_sequencer.kv_slot_done === 1'b0 &&
          u_collector.in_valid === 1'b0 && u_collector.sending === 1'b0 &&
          u_collector.key_counted === 1'b0,
          "gated control registers not cleared by the first reset");

    // A request waiting at the release is taken once the tiles are out of reset
    request = 1'b1;
    await_take();
    open_pass(1, 1);
    finish_pass("first pass, one key and one row");
    check(idle_edge == release_edge + 16, $sformatf("idle %0d edges after the release, expected 16",
                                                    idle_edge - release_edge));
    check_gate_idle("after the first pass");

    // Short passes with slots that carry neither half
    run_pass(2, 12, "two keys");
    key_probability   = 60;
    query_probability = 50;
    run_pass(3, 5, "three keys with gaps");
    run_pass(5, 7, "five keys with gaps");

    // dS later than the drain holds the pass open
    ds_delay = 250;
    run_pass(2, 3, "dS after the drain");
    check(last_ds_edge > last_accept_edge + BLOCK_LATENCY, "dS beats were not the later end");
    ds_delay = 0;

    // A long stall after beat 16N-1 must not end the pass
    key_probability   = 100;
    query_probability = 100;
    stall_at_beat     = 16 * 12;
    stall_cycles      = 300;
    set_parameters(12, 12);
    raise_request();
    await_take();
    open_pass(12, 12);

    // A request queued behind the running pass is taken at the first idle cycle
    repeat (50) @(posedge clk);
    raise_request();
    takes_before = takes;
    finish_pass("stall after the last key");
    stall_at_beat = -1;
    while (takes == takes_before) begin
      @(posedge clk);
      #0.1;
    end
    check(take_edge == busy_fall_edge, $sformatf("queued request taken at edge %0d, busy fell at %0d",
                                                 take_edge, busy_fall_edge));
    request = 1'b0;
    open_pass(12, 12);
    finish_pass("queued pass");
    check_gate_idle("after the queued pass");

    // Core reset while the rows load
    set_parameters(4, 12);
    raise_request();
    await_take();
    open_pass(4, 12);
    query_probability = 30;
    repeat (40) @(posedge clk);
    core_reset(5.0, "reset in the row load");
    strays = 20;
    repeat (30) @(posedge clk);
    query_probability = 100;
    run_pass(4, 12, "after a reset in the row load");

    // Core reset in the key phase, 1 ns wide
    set_parameters(9, 12);
    raise_request();
    await_take();
    open_pass(9, 12);
    while (accepted_keys < 40) begin
      @(posedge clk);
      #0.1;
    end
    core_reset(1.0, "reset in the key phase");
    strays = 30;
    check_gate_idle("after a reset in the key phase");
    run_pass(6, 3, "after a reset in the key phase");

    // Core reset in the drain, while dS values are still due
    set_parameters(8, 12);
    raise_request();
    await_take();
    open_pass(8, 12);
    while (accepted_keys < 16 * 11) begin
      @(posedge clk);
      #0.1;
    end
    core_reset(0.6, "reset in the drain");
    repeat (20) @(posedge clk);
    check(!ds_valid && !busy, "dS or busy after a reset in the drain");
    run_pass(1, 12, "after a reset in the drain");

    // Full-rate long passes, the second past the low byte of the key counts
    run_pass(40, 12, "forty keys");
    run_pass(260, 12, "260 keys");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #900_000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
