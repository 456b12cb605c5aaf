// =============================================================================
// xcheck_tile_tb.sv      Four-state reset and pass check of one tile
// =============================================================================

`timescale 1ns / 1ps

module xcheck_tile_tb;

  localparam real PERIOD     = 0.833;
  localparam int  POSITION   = 0;
  localparam int  RESET_HOLD = 20;
  localparam int  KEYS       = 1;
  localparam int  WATCHDOG   = 5000;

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
  logic         scan_en;
  logic         test_mode;
  logic         scan_en_out;
  logic         test_mode_out;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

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
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Monitor
  // ===========================================================================

  bit          armed = 1'b0;
  int          checked_cycles = 0;
  int          failures = 0;
  int          unknown_cycles [string];
  int          own_results = 0;
  int          stream_beats = 0;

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

  // Outputs are read half a cycle after the edge that set them
  always @(negedge clk) begin
    if (armed) begin
      checked_cycles++;

      // Control outputs and feedthroughs
      expect_known("kout_kv_valid",  !$isunknown(kout_kv_valid));
      expect_known("kout_acc_valid", !$isunknown(kout_acc_valid));
      expect_known("kout_load",      !$isunknown(kout_load));
      expect_known("kout_wake",      !$isunknown(kout_wake));
      expect_known("kout_reset",     !$isunknown(kout_reset));
      expect_known("kout_position",  !$isunknown(kout_position));
      expect_known("dsout_valid",    !$isunknown(dsout_valid));
      expect_known("scan_en_out",    !$isunknown(scan_en_out));
      expect_known("test_mode_out",  !$isunknown(test_mode_out));
      expect_known("scan_out",       !$isunknown(scan_out));

      // Data under a valid
      if (kout_kv_valid === 1'b1 || kout_load === 1'b1)
        expect_known("kout_kv under its valid", !$isunknown(kout_kv));
      if (kout_acc_valid === 1'b1 || kout_load === 1'b1)
        expect_known("kout_acc under its valid", !$isunknown(kout_acc));
      if (dsout_valid === 1'b1)
        expect_known("dsout_data and dsout_tag under dsout_valid", !$isunknown({dsout_data, dsout_tag}));

      if (dsout_valid === 1'b1 && dsout_tag === 4'(POSITION))
        own_results++;
      if (kout_kv_valid === 1'b1 || kout_acc_valid === 1'b1)
        stream_beats++;
    end
  end

  // ===========================================================================
  // Driver
  // ===========================================================================

  // Data inputs are unknown whenever no valid covers them
  task automatic idle_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #(PERIOD / 4);
      kin_kv_valid  = 1'b0;
      kin_acc_valid = 1'b0;
      kin_load      = 1'b0;
      kin_kv        = 'x;
      kin_acc       = 'x;
    end
  endtask

  task automatic send_load(logic [7:0] address, logic [3:0] target, logic [63:0] word);
    @(posedge clk);
    #(PERIOD / 4);
    kin_kv_valid  = 1'b0;
    kin_acc_valid = 1'b0;
    kin_load      = 1'b1;
    kin_kv        = word;
    kin_acc       = {116'd0, target, address};
  endtask

  task automatic send_beat(int slot, int chunk);
    @(posedge clk);
    #(PERIOD / 4);
    kin_load      = 1'b0;
    kin_kv_valid  = slot < KEYS;
    kin_acc_valid = slot >= 3;
    kin_kv        = kin_kv_valid ? {$urandom, $urandom} & 64'h3F3F3F3F_3F3F3F3F : 'x;
    kin_acc       = kin_acc_valid ? {4{$urandom & 32'h3F7F3F7F}} : 'x;
  endtask

  initial begin
    // All inputs unknown at the start, registers too
    {kin_kv, kin_acc, kin_kv_valid, kin_acc_valid, kin_load, kin_wake, kin_reset, kin_position} = 'x;
    {dsin_valid, dsin_data, dsin_tag, scan_en, test_mode, scan_in} = 'x;
    #(PERIOD / 4);
    if (!$isunknown(dut.u_always_on.write_pointer) || !$isunknown(dut.u_ctrl.busy)) begin
      $error("registers start known, so the run is not in four states");
      failures++;
    end

    // Reset, held on the always-on chain; data and scan inputs stay unknown
    kin_reset     = 1'b1;
    kin_wake      = 1'b0;
    kin_position  = 4'(POSITION);
    kin_kv_valid  = 1'b0;
    kin_acc_valid = 1'b0;
    kin_load      = 1'b0;
    dsin_valid    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    repeat (RESET_HOLD) @(posedge clk);
    armed = 1'b1;
    #(PERIOD / 4);
    kin_reset = 1'b0;
    idle_cycles(10);

    // Minimal pass: parameters, this tile's row, one key, drain
    kin_wake = 1'b1;
    idle_cycles(3);
    send_load(8'h00, 4'd0, {32'h3F800000, 32'h3E000000});
    send_load(8'h01, 4'd0, {32'h01234567, 32'h89ABCDEF});
    send_load(8'h02, 4'd0, {32'd0, 16'd0, 1'b0, 15'd3});
    send_load(8'h03, 4'd0, {52'd0, 4'd1, 8'd0});
    for (int word = 0; word < 17; word++)
      send_load(8'h20 + 8'(word), 4'(POSITION),
                word == 16 ? {32'h3F000000, 32'h3F800000} : {$urandom, $urandom} & 64'h3F3F3F3F_3F3F3F3F);
    idle_cycles(20);
    for (int slot = 0; slot < KEYS + 3; slot++)
      for (int chunk = 0; chunk < 16; chunk++)
        send_beat(slot, chunk);
    idle_cycles(80);
    kin_wake = 1'b0;
    idle_cycles(40);

    // Verdict
    if (own_results == 0 || stream_beats == 0) begin
      $error("the pass left %0d dS values of this tile and %0d stream beats", own_results, stream_beats);
      failures++;
    end
    foreach (unknown_cycles[name])
      $display("unknown in %0d cycles: %s", unknown_cycles[name], name);
    $display("checked %0d cycles, %0d dS values of this tile, %0d stream beats",
             checked_cycles, own_results, stream_beats);
    $display("tile four-state check: %s", failures == 0 ? "XCHECK PASS" : "XCHECK FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * WATCHDOG);
    $error("watchdog expired");
    $display("tile four-state check: XCHECK FAIL");
    $finish;
  end

endmodule
