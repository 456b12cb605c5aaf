// =============================================================================
// attn_grad_smoke_tb.sv      Small passes of the whole block against the model
// =============================================================================

module attn_grad_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import attn_pkg::*;
  import attn_model_pkg::*;

  localparam real CLK_HALF = 0.4545;
  localparam real CFG_HALF = 5.0;

  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_CONTROL  = 12'h004;
  localparam logic [11:0] A_STATUS   = 12'h008;
  localparam logic [11:0] A_KEYS     = 12'h010;
  localparam logic [11:0] A_ROWS     = 12'h014;
  localparam logic [11:0] A_SCALE    = 12'h018;
  localparam logic [11:0] A_FACTOR   = 12'h01C;
  localparam logic [11:0] A_THRESH   = 12'h020;
  localparam logic [11:0] A_SEED_LO  = 12'h024;
  localparam logic [11:0] A_SEED_HI  = 12'h028;
  localparam logic [11:0] A_HEAD     = 12'h02C;
  localparam logic [11:0] A_ROW_BASE = 12'h030;
  localparam logic [11:0] A_KEY_BASE = 12'h034;

  typedef struct {
    longint       due;
    logic [63:0]  kv;
    logic [127:0] acc;
  } out_beat_t;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         key_in_valid;
  logic         key_in_ready;
  logic [63:0]  key_in_kv;
  logic [127:0] key_in_acc;
  logic         key_out_valid;
  logic [63:0]  key_out_kv;
  logic [127:0] key_out_acc;
  logic         query_valid;
  logic         query_ready;
  logic [63:0]  query_data;
  logic         ds_valid;
  logic [31:0]  ds_data;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [7:0]   scan_out;
  logic         scan_cfg_out;

  always #(CLK_HALF) clk = ~clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  attn_grad dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .key_in_valid  (key_in_valid),
    .key_in_ready  (key_in_ready),
    .key_in_kv     (key_in_kv),
    .key_in_acc    (key_in_acc),
    .key_out_valid (key_out_valid),
    .key_out_kv    (key_out_kv),
    .key_out_acc   (key_out_acc),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_data    (query_data),
    .ds_valid      (ds_valid),
    .ds_data       (ds_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_cfg_in   (1'b0),
    .scan_cfg_out  (scan_cfg_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  attn_pass_model model;
  pass_params_t   params;
  int             errors = 0;
  longint         edge_count = 0;
  bit             stream_on = 1'b0;
  bit             watching = 1'b0;
  int             pass_keys;
  int             pass_rows;
  int             accepted_keys;
  int             accepted_rows;
  int             key_out_beats;
  int             ds_beats;
  int             key_probability = 100;
  int             query_probability = 100;
  longint         reset_edge = -1;
  longint         last_key_out_edge;
  longint         last_ds_edge;
  logic [511:0]   k [];
  logic [511:0]   v [];
  out_beat_t      expected_out [$];
  logic [31:0]    expected_ds [$];

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // ===========================================================================
  // Operands
  // ===========================================================================

  // E4M3 of magnitude 4 or less keeps the scores near one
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

  // ===========================================================================
  // Register port
  // ===========================================================================

  task automatic access(input logic write, input logic [11:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    cycles = 0;
    @(posedge cfg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(posedge cfg_clk);
      #1;
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 50);
    check(cycles < 50, $sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    reg_req   = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      read_reg(A_STATUS, data);
      tries++;
    end while ((data & mask) != value && tries < 2000);
    check((data & mask) == value, what);
  endtask

  // ===========================================================================
  // Pass set-up
  // ===========================================================================

  task automatic prepare_pass(input int n, input int row_count);
    logic [511:0] q_row;
    logic [511:0] do_row;
    params.scale     = 32'h3E000000;
    params.factor    = 32'h3FA00000;
    params.threshold = 8'($urandom_range(0, 80));
    params.seed_lo   = $urandom;
    params.seed_hi   = $urandom;
    params.head      = 15'($urandom);
    params.row_base  = 16'($urandom);
    params.key_base  = {$urandom_range(0, 32'h1FFFFFFF), 3'b000};
    params.rows      = 4'(row_count);
    params.keys      = 16'(n);
    pass_keys        = n;
    pass_rows        = row_count;

    model = new(params);
    for (int p = 0; p < row_count; p++) begin
      q_row  = random_row();
      do_row = random_row();
      model.set_row(p, q_row, do_row, 32'h3F800000 + 32'($urandom_range(0, 32'h7FFFFF)),
                    {1'($urandom), 8'd126, 23'($urandom)});
    end
    k = new[n];
    v = new[n];
    for (int j = 0; j < n; j++) begin
      k[j] = random_row();
      v[j] = random_row();
      model.set_key(j, k[j], v[j]);
      for (int m = 0; m < TILES / 2; m++)
        expected_ds.push_back({model.ds(j, 2*m+1), model.ds(j, 2*m)});
    end

    write_reg(A_KEYS, 32'(n));
    write_reg(A_ROWS, 32'(row_count));
    write_reg(A_SCALE, params.scale);
    write_reg(A_FACTOR, params.factor);
    write_reg(A_THRESH, 32'(params.threshold));
    write_reg(A_SEED_LO, params.seed_lo);
    write_reg(A_SEED_HI, params.seed_hi);
    write_reg(A_HEAD, 32'(params.head));
    write_reg(A_ROW_BASE, 32'(params.row_base));
    write_reg(A_KEY_BASE, params.key_base);

    accepted_keys = 0;
    accepted_rows = 0;
    key_out_beats = 0;
    ds_beats      = 0;
  endtask

  task automatic start_pass();
    logic [31:0] data;
    write_reg(A_CONTROL, 32'h1);
    read_reg(A_STATUS, data);
    check(data[1:0] != 2'b00, "START not shown in STATUS");
    stream_on = 1'b1;
    watching  = 1'b1;
  endtask

  task automatic finish_pass(input string name);
    wait_status(32'h1, 32'h0, $sformatf("%s: BUSY did not clear", name));
    stream_on = 1'b0;
    check(accepted_rows == ROW_WORDS * pass_rows, $sformatf("%s: %0d query beats", name, accepted_rows));
    check(accepted_keys == 16 * (pass_keys + 3), $sformatf("%s: %0d key beats", name, accepted_keys));
    check(ds_beats == 6 * pass_keys, $sformatf("%s: %0d dS beats", name, ds_beats));
    check(expected_out.size() == 0, $sformatf("%s: %0d key_out beats missing", name, expected_out.size()));
    check(expected_ds.size() == 0, $sformatf("%s: %0d dS beats missing", name, expected_ds.size()));
    $display("%s: %0d key_out beats and %0d dS beats checked", name, key_out_beats, ds_beats);
  endtask

  // ===========================================================================
  // Sources at the falling edge
  // ===========================================================================

  always @(negedge clk) begin
    int slot;
    int chunk;
    slot       = accepted_keys / 16;
    chunk      = accepted_keys % 16;
    key_in_kv  = {$urandom, $urandom};
    key_in_acc = {$urandom, $urandom, $urandom, $urandom};
    if (stream_on && slot < pass_keys)
      key_in_kv = {v[slot][32*chunk +: 32], k[slot][32*chunk +: 32]};
    if (stream_on && slot >= 3)
      key_in_acc = random_acc();
    key_in_valid = stream_on && ($urandom_range(0, 99) < key_probability);

    query_data  = {$urandom, $urandom};
    query_valid = 1'b0;
    if (stream_on && accepted_rows < ROW_WORDS * pass_rows) begin
      query_data  = model.row_beat(accepted_rows / ROW_WORDS, accepted_rows % ROW_WORDS);
      query_valid = $urandom_range(0, 99) < query_probability;
    end
  end

  // ===========================================================================
  // Checks at the rising edge
  // ===========================================================================

  always @(posedge clk) begin
    edge_count++;

    if (key_out_valid) begin
      last_key_out_edge = edge_count;
      if (watching) begin
        if (expected_out.size() == 0) begin
          check(0, $sformatf("edge %0d: unexpected key_out beat", edge_count));
        end else begin
          out_beat_t want;
          want = expected_out.pop_front();
          check(want.due == edge_count, $sformatf("edge %0d: key_out beat due at edge %0d",
                                                 edge_count, want.due));
          check(key_out_kv == want.kv && key_out_acc == want.acc,
                $sformatf("edge %0d: key_out %h %h, expected %h %h", edge_count, key_out_kv,
                          key_out_acc, want.kv, want.acc));
          key_out_beats++;
        end
      end
    end else if (watching && expected_out.size() != 0) begin
      check(expected_out[0].due > edge_count, $sformatf("edge %0d: key_out beat missing", edge_count));
    end

    if (ds_valid) begin
      last_ds_edge = edge_count;
      if (watching) begin
        if (expected_ds.size() == 0) begin
          check(0, $sformatf("edge %0d: unexpected dS beat", edge_count));
        end else begin
          logic [31:0] want;
          want = expected_ds.pop_front();
          check(ds_data == want, $sformatf("edge %0d: dS beat %h, expected %h", edge_count, ds_data, want));
          ds_beats++;
        end
      end
    end

    if (key_in_valid && key_in_ready) begin
      out_beat_t beat;
      int slot;
      slot      = accepted_keys / 16;
      beat.due  = edge_count + BLOCK_LATENCY + 1;
      beat.kv   = key_in_kv;
      beat.acc  = key_in_acc;
      if (slot >= 3)
        beat.acc = model.acc_out(slot - 3, accepted_keys % 16, key_in_acc);
      if (slot < pass_keys || slot >= 3)
        expected_out.push_back(beat);
      accepted_keys++;
      check(accepted_keys <= 16 * (pass_keys + 3), "key beat beyond the pass");
    end

    if (query_valid && query_ready) begin
      accepted_rows++;
      check(accepted_rows <= ROW_WORDS * pass_rows, "query beat beyond the pass");
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] data;
    longint      release_edge;

    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    key_in_valid = 1'b0;
    query_valid  = 1'b0;
    repeat (3) @(posedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    read_reg(A_ID, data);
    check(data == {16'h4147, 8'd12, 8'(LANES)}, $sformatf("ID %h", data));
    wait_status(32'hF, 32'h0, "STATUS after reset");

    // Pass at full rate with rows above ROWS
    prepare_pass(5, 7);
    start_pass();
    finish_pass("five keys, seven rows");

    // Pass with gaps and slots that carry neither half
    key_probability   = 70;
    query_probability = 60;
    prepare_pass(2, 12);
    start_pass();
    finish_pass("two keys, twelve rows, gaps");

    // Core reset in the key phase
    key_probability   = 100;
    query_probability = 100;
    prepare_pass(6, 12);
    start_pass();
    while (accepted_keys < 40) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    check(!key_in_ready && !query_ready, "ready not forced low at the core reset");
    reset_edge = edge_count;
    watching   = 1'b0;
    stream_on  = 1'b0;
    expected_out.delete();
    expected_ds.delete();
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    release_edge = edge_count;
    repeat (16) begin
      @(posedge clk);
      check(!key_in_ready && !query_ready, "ready within 16 cycles of the release");
    end
    repeat (100) @(posedge clk);
    check(last_key_out_edge <= reset_edge + 16, $sformatf("key_out %0d edges after the reset",
                                                         last_key_out_edge - reset_edge));
    check(last_ds_edge <= reset_edge + 2, "dS beat after the reset");
    wait_status(32'hF, 32'h0, "STATUS after the core reset");

    // A pass after the reset
    prepare_pass(3, 12);
    start_pass();
    finish_pass("three keys after a core reset");

    // The configuration reset forces reg_ack low at once
    @(posedge cfg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = A_ID;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (reg_ack !== 1'b1);
    cfg_rst_n = 1'b0;
    #0.01;
    check(reg_ack === 1'b0, "reg_ack not forced low at the configuration reset");
    reg_req = 1'b0;
    #20;
    cfg_rst_n = 1'b1;
    read_reg(A_STATUS, data);
    check(data == 32'h0, "STATUS after the configuration reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
