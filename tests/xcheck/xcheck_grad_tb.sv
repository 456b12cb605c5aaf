// =============================================================================
// xcheck_grad_tb.sv      Four-state reset and pass check of the block
// =============================================================================

`timescale 1ns / 1ps

module xcheck_grad_tb;

  localparam real PERIOD     = 0.833;
  localparam real CFG_PERIOD = 10.0;
  localparam int  KEYS       = 1;
  localparam int  ROWS       = 1;
  localparam int  WATCHDOG   = 20000;

  // Register addresses
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] KEYS_REG       = 12'h010;
  localparam logic [11:0] ROWS_REG       = 12'h014;
  localparam logic [11:0] SCALE          = 12'h018;
  localparam logic [11:0] DROP_FACTOR    = 12'h01C;
  localparam logic [11:0] DROP_THRESHOLD = 12'h020;
  localparam logic [11:0] SEED_LO        = 12'h024;
  localparam logic [11:0] SEED_HI        = 12'h028;
  localparam logic [11:0] HEAD           = 12'h02C;
  localparam logic [11:0] ROW_BASE       = 12'h030;
  localparam logic [11:0] KEY_BASE       = 12'h034;

  logic         clk     = 1'b0;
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
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_cfg_in;
  logic         scan_cfg_out;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(CFG_PERIOD / 3);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_cfg_in   (scan_cfg_in),
    .scan_cfg_out  (scan_cfg_out)
  );

  // ===========================================================================
  // Monitor
  // ===========================================================================

  bit          armed     = 1'b0;
  bit          cfg_armed = 1'b0;
  int          checked_cycles = 0;
  int          failures = 0;
  int          unknown_cycles [string];
  int          ds_beats = 0;
  int          key_out_beats = 0;

  function automatic void expect_known(string name, bit known);
    if (known)
      return;
    if (!unknown_cycles.exists(name))
      unknown_cycles[name] = 0;
    if (unknown_cycles[name] < 3)
      $error("%s is unknown at %0.3f ns", name, $realtime);
    unknown_cycles[name]++;
    failures++;
  endfunction

  // Slot of a key_out beat. Slots that carry neither half leave no beat, and
  // a half without data may stay unknown, as it entered.
  function automatic int out_slot(int beat);
    int slot = 0;
    int seen = 0;
    while (1) begin
      if (slot < KEYS || slot >= 3) begin
        if (beat < seen + 16)
          return slot;
        seen += 16;
      end
      slot++;
    end
  endfunction

  // Outputs are read half a cycle after the edge that set them
  always @(negedge clk) begin
    if (armed) begin
      checked_cycles++;
      expect_known("key_in_ready",  !$isunknown(key_in_ready));
      expect_known("query_ready",   !$isunknown(query_ready));
      expect_known("key_out_valid", !$isunknown(key_out_valid));
      expect_known("ds_valid",      !$isunknown(ds_valid));
      expect_known("scan_out",      !$isunknown(scan_out));
      if (key_out_valid === 1'b1 && out_slot(key_out_beats) < KEYS)
        expect_known("key_out_kv under key_out_valid", !$isunknown(key_out_kv));
      if (key_out_valid === 1'b1 && out_slot(key_out_beats) >= 3)
        expect_known("key_out_acc under key_out_valid", !$isunknown(key_out_acc));
      if (ds_valid === 1'b1)
        expect_known("ds_data under ds_valid", !$isunknown(ds_data));
      ds_beats      += int'(ds_valid === 1'b1);
      key_out_beats += int'(key_out_valid === 1'b1);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      expect_known("reg_ack",      !$isunknown(reg_ack));
      expect_known("scan_cfg_out", !$isunknown(scan_cfg_out));
      if (reg_ack === 1'b1)
        expect_known("reg_rdata under reg_ack", !$isunknown(reg_rdata));
    end
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  // Address and data are unknown whenever no request covers them
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    waited    = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1) begin
      $error("no acknowledge for address %h", address);
      failures++;
    end
    rdata = reg_rdata;
    @(negedge cfg_clk);
    reg_req   = 1'b0;
    reg_write = 'x;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // ===========================================================================
  // Streams
  // ===========================================================================

  // A beat is offered until taken, and its data is unknown when not offered
  task automatic send_queries(int count);
    int taken = 0;
    while (taken < count) begin
      @(posedge clk);
      if (query_valid === 1'b1 && query_ready === 1'b1)
        taken++;
      #(PERIOD / 4);
      query_valid = taken < count;
      query_data  = taken == 16 ? {32'h3F000000, 32'h3F800000} : {$urandom, $urandom} & 64'h3F3F3F3F_3F3F3F3F;
      if (taken == count)
        query_data = 'x;
    end
  endtask

  task automatic send_keys(int count);
    int taken = 0;
    int slot;
    while (taken < count) begin
      @(posedge clk);
      if (key_in_valid === 1'b1 && key_in_ready === 1'b1)
        taken++;
      #(PERIOD / 4);
      slot         = taken / 16;
      key_in_valid = taken < count;
      key_in_kv    = key_in_valid && slot < KEYS ? {$urandom, $urandom} & 64'h3F3F3F3F_3F3F3F3F : 'x;
      key_in_acc   = key_in_valid && slot >= 3 ? {4{$urandom & 32'h3F7F3F7F}} : 'x;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] status;
    int          waited;

    // All inputs unknown at the start, registers too
    {rst_n, cfg_rst_n, key_in_valid, key_in_kv, key_in_acc, query_valid, query_data} = 'x;
    {reg_req, reg_write, reg_addr, reg_wdata, scan_en, test_mode, scan_in, scan_cfg_in} = 'x;
    #(PERIOD / 4);
    if (!$isunknown(dut.tile_reset) || !$isunknown(dut.g_tile[5].u_tile.u_ctrl.busy)) begin
      $error("registers start known, so the run is not in four states");
      failures++;
    end

    // Both resets asserted between edges and held; data and scan inputs stay unknown
    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;
    key_in_valid = 1'b0;
    query_valid  = 1'b0;
    reg_req      = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    repeat (40) @(posedge clk);
    repeat (4) @(posedge cfg_clk);
    armed     = 1'b1;
    cfg_armed = 1'b1;
    #(1.7);
    cfg_rst_n = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    repeat (6) @(posedge cfg_clk);

    // Minimal pass: one key, one row
    reg_write_word(KEYS_REG,       32'(KEYS));
    reg_write_word(ROWS_REG,       32'(ROWS));
    reg_write_word(SCALE,          32'h3E000000);
    reg_write_word(DROP_FACTOR,    32'h3F800000);
    reg_write_word(DROP_THRESHOLD, 32'd0);
    reg_write_word(SEED_LO,        32'h89ABCDEF);
    reg_write_word(SEED_HI,        32'h01234567);
    reg_write_word(HEAD,           32'd3);
    reg_write_word(ROW_BASE,       32'd0);
    reg_write_word(KEY_BASE,       32'd0);
    reg_write_word(CONTROL,        32'd1);
    fork
      send_queries(17 * ROWS);
      send_keys(16 * (KEYS + 3));
    join

    // Drain until BUSY clears
    waited = 0;
    do begin
      repeat (10) @(posedge cfg_clk);
      reg_access(1'b0, STATUS, 'x, status);
      waited++;
    end while (status[0] !== 1'b0 && waited < 20);
    repeat (40) @(posedge clk);

    // Verdict
    if (status[0] !== 1'b0 || ds_beats != 6 * KEYS || key_out_beats != 32 * KEYS) begin
      $error("the pass ended with STATUS %h, %0d dS beats and %0d key_out beats", status, ds_beats,
             key_out_beats);
      failures++;
    end
    foreach (unknown_cycles[name])
      $display("unknown in %0d cycles: %s", unknown_cycles[name], name);
    $display("checked %0d cycles, %0d dS beats, %0d key_out beats, STATUS %h", checked_cycles,
             ds_beats, key_out_beats, status);
    $display("block four-state check: %s", failures == 0 ? "XCHECK PASS" : "XCHECK FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * WATCHDOG);
    $error("watchdog expired");
    $display("block four-state check: XCHECK FAIL");
    $finish;
  end

endmodule
