// =============================================================================
// attn_tile_smoke_tb.sv      Smoke test of one tile against the model
// =============================================================================

module attn_tile_smoke_tb;

  import attn_model_pkg::*;

  localparam int POSITION  = 5;
  localparam int HISTORY   = 6;
  localparam int WATCHDOG  = 20000;

  // Beat at the tile's west edge
  typedef struct packed {
    logic [63:0]  kv;
    logic [127:0] acc;
    logic         kv_valid;
    logic         acc_valid;
    logic         load;
    logic         wake;
    logic         reset;
    logic [3:0]   position;
  } edge_t;

  // Key of a dK/dV half, or -1
  typedef struct packed {
    int key;
    int chunk;
  } acc_tag_t;

  logic         clk = 1'b0;
  logic [63:0]  kin_kv;
  logic [127:0] kin_acc;
  logic         kin_kv_valid;
  logic         kin_acc_valid;
  logic         kin_load;
  logic         kin_wake;
  logic         kin_reset;
  logic [3:0]   kin_position;
  logic [63:0]  kout_kv;
  logic [127:0] kout_acc;
  logic         kout_kv_valid;
  logic         kout_acc_valid;
  logic         kout_load;
  logic         kout_wake;
  logic         kout_reset;
  logic [3:0]   kout_position;
  logic         dsin_valid;
  logic [15:0]  dsin_data;
  logic [3:0]   dsin_tag;
  logic         dsout_valid;
  logic [15:0]  dsout_data;
  logic [3:0]   dsout_tag;
  logic         scan_en_out;
  logic         test_mode_out;
  logic [7:0]   scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_en_out    (scan_en_out),
    .test_mode_out  (test_mode_out),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  // ===========================================================================
  // State shared by driver and checkers
  // ===========================================================================

  attn_pass_model model;
  int             errors;
  int             checked_beats;
  int             passed_ds;
  int             own_total;
  int             own_ds;
  int             keys_in_pass;
  int             gated_edges = 0;
  int             cycle = 0;
  logic           ds_injection = 1'b0;

  edge_t          history     [HISTORY];
  acc_tag_t       acc_history [HISTORY];
  acc_tag_t       acc_now;
  logic           last_dsin_valid;
  logic [15:0]    last_dsin_data;
  logic [3:0]     last_dsin_tag;

  // ===========================================================================
  // Random operands
  // ===========================================================================

  // E4M3 of magnitude 4 or less, so scores stay near one
  function automatic logic [7:0] small_e4m3();
    logic [7:0] value;
    value      = 8'($urandom);
    value[6:3] = 4'($urandom_range(0, 8));
    return value;
  endfunction

  function automatic logic [511:0] random_row();
    logic [511:0] row;
    for (int e = 0; e < 64; e++)
      row[8*e +: 8] = small_e4m3();
    return row;
  endfunction

  function automatic logic [127:0] random_acc();
    logic [127:0] acc;
    for (int e = 0; e < 8; e++)
      acc[16*e +: 16] = {1'($urandom), 8'($urandom_range(118, 136)), 7'($urandom)};
    return acc;
  endfunction

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ===========================================================================
  // Driver
  // ===========================================================================

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      kin_kv_valid  = 1'b0;
      kin_acc_valid = 1'b0;
      kin_load      = 1'b0;
      kin_kv        = {$urandom, $urandom};
      kin_acc       = random_wide();
    end
  endtask

  task automatic send_load(logic [7:0] address, logic [3:0] target, logic [63:0] word);
    @(negedge clk);
    kin_kv_valid  = 1'b0;
    kin_acc_valid = 1'b0;
    kin_load      = 1'b1;
    kin_kv        = word;
    kin_acc       = {random_wide()} << 12;
    kin_acc[11:0] = {target, address};
    acc_now       = '{key: -1, chunk: 0};
  endtask

  task automatic send_beat(int slot, int chunk, logic [511:0] k [], logic [511:0] v []);
    @(negedge clk);
    kin_load      = 1'b0;
    kin_kv_valid  = slot < keys_in_pass;
    kin_acc_valid = slot >= 3;
    kin_kv        = {$urandom, $urandom};
    kin_acc       = random_wide();
    acc_now       = '{key: -1, chunk: 0};
    if (kin_kv_valid)
      kin_kv = {v[slot][32*chunk +: 32], k[slot][32*chunk +: 32]};
    if (kin_acc_valid) begin
      kin_acc = random_acc();
      acc_now = '{key: slot - 3, chunk: chunk};
    end
  endtask

  // One pass: parameters, row words for three positions, then the keys. With
  // early_sleep, wake falls with the last beat and the tile must drain alone.
  task automatic run_pass(pass_params_t params, int stall_slot, bit early_sleep);
    logic [511:0] k [];
    logic [511:0] v [];
    logic [511:0] q_row;
    logic [511:0] do_row;
    logic [31:0]  l_value;
    logic [31:0]  d_value;

    keys_in_pass = int'(params.keys);
    k = new[keys_in_pass];
    v = new[keys_in_pass];

    q_row   = random_row();
    do_row  = random_row();
    l_value = 32'h3F800000 + 32'($urandom_range(0, 32'h7FFFFF));
    d_value = {1'($urandom), 8'd126, 23'($urandom)};

    model = new(params);
    if (POSITION < int'(params.rows))
      model.set_row(POSITION, q_row, do_row, l_value, d_value);
    for (int j = 0; j < keys_in_pass; j++) begin
      k[j] = random_row();
      v[j] = random_row();
      model.set_key(j, k[j], v[j]);
    end

    kin_wake = 1'b1;
    idle_cycles(3);

    send_load(8'h00, 4'($urandom), {params.factor, params.scale});
    send_load(8'h01, 4'($urandom), {params.seed_hi, params.seed_lo});
    send_load(8'h02, 4'($urandom), {params.key_base, params.row_base, 1'b0, params.head});
    idle_cycles(2);
    send_load(8'h03, 4'($urandom), {52'($urandom), params.rows, params.threshold});

    // Words for the neighbours must not land in this tile
    for (int target = POSITION - 1; target <= POSITION + 1; target++) begin
      if (target >= int'(params.rows))
        continue;
      for (int w = 0; w < 17; w++) begin
        if (target == POSITION)
          send_load(8'h20 + 8'(w), 4'(target), model.row_beat(POSITION, w));
        else
          send_load(8'h20 + 8'(w), 4'(target), {$urandom, $urandom});
        if ($urandom_range(0, 3) == 0)
          idle_cycles(1);
      end
    end
    idle_cycles(30);

    for (int slot = 0; slot < keys_in_pass + 3; slot++) begin
      // A long stall before this slot leaves three results waiting
      if (slot == stall_slot)
        idle_cycles(80);
      for (int chunk = 0; chunk < 16; chunk++) begin
        // The last beat follows a gap, so only its own valid bits hold the gate
        if (early_sleep && slot == keys_in_pass + 2 && chunk == 15) begin
          idle_cycles(2);
          send_beat(slot, chunk, k, v);
          kin_wake = 1'b0;
          break;
        end
        send_beat(slot, chunk, k, v);
        if ($urandom_range(0, 7) == 0)
          idle_cycles($urandom_range(1, 3));
      end
    end
    idle_cycles(1);
    acc_now = '{key: -1, chunk: 0};

    // Drain, then let the gate close
    idle_cycles(60);
    kin_wake = 1'b0;
    idle_cycles(40);

    if (own_ds != keys_in_pass) begin
      $error("position %0d returned %0d dS values for %0d keys", POSITION, own_ds, keys_in_pass);
      errors++;
    end

    // A closed gate gives no edges
    gated_edges = 0;
    idle_cycles(20);
    if (dut.gate_enable !== 1'b0 || gated_edges != 0) begin
      $error("root gate still open after the pass (enable %b, %0d edges)",
             dut.gate_enable, gated_edges);
      errors++;
    end
  endtask

  always @(posedge dut.gated_clk)
    gated_edges++;

  // ===========================================================================
  // East neighbour on the dS chain
  // ===========================================================================

  always @(negedge clk) begin
    dsin_valid = 1'b0;
    dsin_data  = 16'($urandom);
    dsin_tag   = 4'($urandom_range(POSITION + 1, 11));
    if (ds_injection && $urandom_range(0, 3) == 0)
      dsin_valid = 1'b1;
  end

  // ===========================================================================
  // Checkers
  // ===========================================================================

  always @(posedge clk) begin
    edge_t       expected;
    logic [127:0] expected_acc;

    for (int i = HISTORY - 1; i > 0; i--) begin
      history[i]     = history[i-1];
      acc_history[i] = acc_history[i-1];
    end
    history[0]     = '{kv: kin_kv, acc: kin_acc, kv_valid: kin_kv_valid, acc_valid: kin_acc_valid,
                       load: kin_load, wake: kin_wake, reset: kin_reset, position: kin_position};
    acc_history[0] = acc_now;

    // Wake, reset and position one cycle later
    expected = history[1];
    if (cycle >= 2) begin
      if (kout_wake !== expected.wake) begin
        $error("kout_wake %b, expected %b", kout_wake, expected.wake);
        errors++;
      end
      if (kout_reset !== expected.reset || kout_position !== expected.position + 4'd1) begin
        $error("kout_reset %b position %0d, expected %b and %0d", kout_reset, kout_position,
               expected.reset, expected.position + 4'd1);
        errors++;
      end
    end
    cycle++;

    // Stream fields five cycles later
    expected = history[5];
    if (!kin_reset && !history[4].reset && !history[5].reset) begin
      if (kout_kv_valid !== expected.kv_valid || kout_acc_valid !== expected.acc_valid ||
          kout_load !== expected.load) begin
        $error("kout valid bits %b%b%b, expected %b%b%b", kout_kv_valid, kout_acc_valid,
               kout_load, expected.kv_valid, expected.acc_valid, expected.load);
        errors++;
      end
      if (expected.kv_valid || expected.acc_valid || expected.load) begin
        expected_acc = expected.acc;
        if (acc_history[5].key >= 0)
          expected_acc = model.acc_out(acc_history[5].key, acc_history[5].chunk, expected.acc);
        if (kout_kv !== expected.kv || kout_acc !== expected_acc) begin
          $error("beat key %0d chunk %0d: kout_kv %h acc %h, expected %h %h",
                 acc_history[5].key, acc_history[5].chunk, kout_kv, kout_acc,
                 expected.kv, expected_acc);
          errors++;
        end
        checked_beats++;
      end
    end

    // dS chain, the east side first
    if (last_dsin_valid) begin
      if (dsout_valid !== 1'b1 || dsout_data !== last_dsin_data || dsout_tag !== last_dsin_tag) begin
        $error("dsout %b %h tag %0d, expected passed value %h tag %0d", dsout_valid, dsout_data,
               dsout_tag, last_dsin_data, last_dsin_tag);
        errors++;
      end
      passed_ds++;
    end else if (dsout_valid === 1'b1) begin
      if (own_ds >= keys_in_pass) begin
        $error("dsout value %h beyond the %0d keys of the pass", dsout_data, keys_in_pass);
        errors++;
      end else if (dsout_tag !== 4'(POSITION) || dsout_data !== model.ds(own_ds, POSITION)) begin
        $error("dsout key %0d: %h tag %0d, expected %h tag %0d", own_ds, dsout_data, dsout_tag,
               model.ds(own_ds, POSITION), POSITION);
        errors++;
      end
      own_ds++;
      own_total++;
    end
    last_dsin_valid = dsin_valid;
    last_dsin_data  = dsin_data;
    last_dsin_tag   = dsin_tag;
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    pass_params_t params;

    errors          = 0;
    checked_beats   = 0;
    passed_ds       = 0;
    own_total       = 0;
    own_ds          = 0;
    keys_in_pass    = 0;
    ds_injection    = 1'b0;
    last_dsin_valid = 1'b0;
    acc_now         = '{key: -1, chunk: 0};
    for (int i = 0; i < HISTORY; i++) begin
      history[i]     = '0;
      history[i].reset = 1'b1;
      acc_history[i] = '{key: -1, chunk: 0};
    end

    kin_reset     = 1'b1;
    kin_wake      = 1'b0;
    kin_position  = 4'(POSITION);
    kin_kv_valid  = 1'b0;
    kin_acc_valid = 1'b0;
    kin_load      = 1'b0;
    kin_kv        = '0;
    kin_acc       = '0;
    repeat (8) @(negedge clk);
    kin_reset = 1'b0;
    idle_cycles(10);
    ds_injection = 1'b1;

    // Pass with a row and dropout
    params.scale     = 32'h3E000000;
    params.factor    = 32'h3FA00000;
    params.threshold = 8'd40;
    params.seed_lo   = $urandom;
    params.seed_hi   = $urandom;
    params.head      = 15'($urandom);
    params.row_base  = 16'($urandom);
    params.key_base  = {$urandom_range(0, 32'h1FFFFFFF), 3'b000};
    params.rows      = 4'd12;
    params.keys      = 16'd6;
    own_ds = 0;
    run_pass(params, 3, 1'b0);

    // Pass in which the tile has no row
    params.seed_lo   = $urandom;
    params.threshold = 8'd0;
    params.key_base  = {$urandom_range(0, 32'h1FFFFFFF), 3'b000};
    params.rows      = 4'(POSITION);
    params.keys      = 16'd4;
    own_ds = 0;
    run_pass(params, -1, 1'b1);

    $display("checked %0d beats, %0d dS values of this tile and %0d passed from the east",
             checked_beats, own_total, passed_ds);
    if (errors != 0 || checked_beats == 0) begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(10 * WATCHDOG);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
