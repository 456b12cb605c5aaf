// =============================================================================
// attn_reg_file_tb.sv      Register file, START crossing and reset notice
// =============================================================================

module attn_reg_file_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CFG_HALF = 5.0;

  localparam logic [11:0] A_ID             = 12'h000;
  localparam logic [11:0] A_CONTROL        = 12'h004;
  localparam logic [11:0] A_STATUS         = 12'h008;
  localparam logic [11:0] A_KEYS           = 12'h010;
  localparam logic [11:0] A_ROWS           = 12'h014;
  localparam logic [11:0] A_SCALE          = 12'h018;
  localparam logic [11:0] A_DROP_FACTOR    = 12'h01C;
  localparam logic [11:0] A_DROP_THRESHOLD = 12'h020;
  localparam logic [11:0] A_SEED_LO        = 12'h024;
  localparam logic [11:0] A_SEED_HI        = 12'h028;
  localparam logic [11:0] A_HEAD           = 12'h02C;
  localparam logic [11:0] A_ROW_BASE       = 12'h030;
  localparam logic [11:0] A_KEY_BASE       = 12'h034;

  localparam int BUSY_BIT  = 0;
  localparam int PEND_BIT  = 1;
  localparam int CRST_BIT  = 2;
  localparam int ERROR_BIT = 3;

  real         clk_half = 0.4545;
  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        core_rst_n;
  logic        cfg_rst_sync_n;
  logic        rst;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic        request;
  logic        notice_ack;
  logic        core_ack;
  logic        core_notice;
  logic        core_notice_request;
  logic        take;
  logic        idle;

  logic [15:0] keys;
  logic [3:0]  rows;
  logic [31:0] scale;
  logic [31:0] drop_factor;
  logic [7:0]  drop_threshold;
  logic [31:0] seed_lo;
  logic [31:0] seed_hi;
  logic [14:0] head;
  logic [15:0] row_base;
  logic [31:3] key_base;

  int          errors = 0;
  int          takes = 0;
  int          pass_length = 200;
  int          pass_left = 0;
  logic        model_busy;
  logic [63:0] busy_history = '0;
  int          busy_report_delay = 0;
  logic        reported_busy;
  realtime     busy_fall_time;
  logic [31:0] taken_params [14];
  logic [31:0] shadow [14];

  always #(clk_half) clk = ~clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // ===========================================================================
  // Units under test
  // ===========================================================================

  attn_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  attn_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_sync_n (cfg_rst_sync_n)
  );

  assign rst = ~core_rst_n;

  attn_reg_file u_reg_file (
    .cfg_clk             (cfg_clk),
    .rst_sync_n          (cfg_rst_sync_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_ack             (reg_ack),
    .request             (request),
    .notice_ack          (notice_ack),
    .core_ack            (core_ack),
    .core_busy           (reported_busy),
    .core_notice         (core_notice),
    .core_notice_request (core_notice_request),
    .keys                (keys),
    .rows                (rows),
    .scale               (scale),
    .drop_factor         (drop_factor),
    .drop_threshold      (drop_threshold),
    .seed_lo             (seed_lo),
    .seed_hi             (seed_hi),
    .head                (head),
    .row_base            (row_base),
    .key_base            (key_base)
  );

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

  // ===========================================================================
  // Core model: a pass of pass_length cycles, abandoned by the core reset
  // ===========================================================================

  assign idle = ~model_busy;

  // The busy report can lag the acknowledge, as a synchronizer that resolves
  // a cycle late would make it
  always @(posedge clk)
    busy_history <= {busy_history[62:0], model_busy};

  assign reported_busy = (busy_report_delay == 0) ? model_busy : busy_history[busy_report_delay - 1];

  always @(posedge clk) begin
    if (rst) begin
      if (model_busy)
        busy_fall_time = $realtime;
      model_busy <= 1'b0;
    end else if (take) begin
      model_busy <= 1'b1;
      pass_left  <= pass_length;
      takes      <= takes + 1;
      taken_params[4]  <= {16'd0, keys};
      taken_params[5]  <= {28'd0, rows};
      taken_params[6]  <= scale;
      taken_params[7]  <= drop_factor;
      taken_params[8]  <= {24'd0, drop_threshold};
      taken_params[9]  <= seed_lo;
      taken_params[10] <= seed_hi;
      taken_params[11] <= {17'd0, head};
      taken_params[12] <= {16'd0, row_base};
      taken_params[13] <= {key_base, 3'd0};
    end else if (model_busy) begin
      if (pass_left == 1) begin
        model_busy <= 1'b0;
        busy_fall_time = $realtime;
      end
      pass_left <= pass_left - 1;
    end
  end

  // The core must never take while its notice or its own pass is open
  always @(posedge clk) begin
    if (take && (model_busy || u_start_sync.notice)) begin
      $error("take while busy or with a reset notice outstanding");
      errors++;
    end
  end

  // ===========================================================================
  // Port protocol monitor
  // ===========================================================================

  logic req_at_last_edge = 1'b0;
  logic ack_at_last_edge = 1'b0;
  bit   port_checks = 1'b0;

  // Registers start at random values, so the port is judged once the first
  // configuration reset has acted
  always @(posedge cfg_clk) begin
    if (port_checks && reg_ack === 1'b1) begin
      if (!(req_at_last_edge && !ack_at_last_edge)) begin
        $error("reg_ack without a request taken at the previous edge");
        errors++;
      end
    end
    req_at_last_edge <= reg_req;
    ack_at_last_edge <= reg_ack;
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // Starts shortly after a cfg_clk edge and returns shortly after the
  // acknowledge edge, with reg_req already low.
  task automatic access(input logic write, input logic [11:0] address,
                        input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    cycles    = 0;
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
    if (write)
      check(read_data == '0, "read data not zero after a write");
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    check(data == expected, $sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  function automatic logic [31:0] mask_of(input logic [11:0] address);
    case (address)
      A_KEYS:           return 32'h0000FFFF;
      A_ROWS:           return 32'h0000000F;
      A_DROP_THRESHOLD: return 32'h000000FF;
      A_HEAD:           return 32'h00007FFF;
      A_ROW_BASE:       return 32'h0000FFFF;
      A_KEY_BASE:       return 32'hFFFFFFF8;
      default:          return 32'hFFFFFFFF;
    endcase
  endfunction

  task automatic write_param(input logic [11:0] address, input logic [31:0] data);
    write_reg(address, data);
    shadow[int'(address) / 4] = data & mask_of(address);
  endtask

  task automatic status(output logic [31:0] value);
    read_reg(A_STATUS, value);
  endtask

  task automatic wait_status_bit(input int bit_index, input logic level, input int limit, input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      status(value);
      tries++;
    end while (value[bit_index] !== level && tries < limit);
    check(value[bit_index] === level, what);
  endtask

  task automatic clear_error();
    write_reg(A_STATUS, 32'h8);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic check_taken_params();
    for (int a = 4; a <= 13; a++)
      check(taken_params[a] == shadow[a], $sformatf("parameter %0d copied as %h, expected %h",
                                                   a, taken_params[a], shadow[a]));
  endtask

  task automatic core_pulse(input real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // Waits until a reset notice has crossed, been acknowledged and cleared,
  // and the configuration domain shows the core idle again. A notice takes
  // up to three cfg_clk cycles to show.
  task automatic settle_all();
    repeat (4) @(posedge cfg_clk);
    #1;
    wait_status_bit(CRST_BIT, 1'b0, 100, "CORE_RESET did not clear");
    wait_status_bit(BUSY_BIT, 1'b0, 2000, "BUSY did not clear");
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] data;
  int          edges;
  int          takes_before;

  initial begin
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    // -------------------------------------------------------------------------
    // Configuration reset release with a request in the first cycle
    // -------------------------------------------------------------------------
    repeat (4) @(posedge cfg_clk);
    port_checks = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1'b1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = A_ID;
    edges     = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end while (reg_ack !== 1'b1 && edges < 20);
    check(edges == 5, $sformatf("first acknowledge %0d edges after the release, expected 5", edges));
    check(reg_rdata == {16'h4147, 8'd12, 8'(attn_pkg::LANES)}, "ID value");
    reg_req = 1'b0;

    settle_all();
    expect_reg(A_STATUS, 32'h0, "STATUS after both resets");

    // -------------------------------------------------------------------------
    // Map, unlisted addresses, ignored address bits, masks
    // -------------------------------------------------------------------------
    expect_reg(A_ID | 12'h3, {16'h4147, 8'd12, 8'(attn_pkg::LANES)}, "ID with bits 1:0 set");
    expect_reg(A_CONTROL, 32'h0, "CONTROL reads zero");
    expect_reg(12'h00C, 32'h0, "unlisted 0x00C");
    expect_reg(12'h038, 32'h0, "unlisted 0x038");
    expect_reg(12'hFFC, 32'h0, "unlisted 0xFFC");
    write_reg(12'h00C, 32'hFFFFFFFF);
    write_reg(12'h800, 32'hFFFFFFFF);
    write_reg(A_ID, 32'h0);
    expect_reg(A_ID, {16'h4147, 8'd12, 8'(attn_pkg::LANES)}, "ID after a write");
    expect_reg(A_STATUS, 32'h0, "unlisted writes set no error");

    for (logic [11:0] a = A_KEYS; a <= A_KEY_BASE; a += 4) begin
      write_param(a, 32'hFFFFFFFF);
      expect_reg(a, mask_of(a), $sformatf("mask of %h", a));
    end
    write_param(A_KEYS, 32'h0000_0003);
    write_param(A_ROWS | 12'h2, 32'h0000_0005);
    expect_reg(A_ROWS, 32'h5, "write with address bits 1:0 set");
    write_param(A_SCALE, 32'h3F80_0000);
    write_param(A_DROP_FACTOR, 32'h4000_0000);
    write_param(A_DROP_THRESHOLD, 32'h0000_0040);
    write_param(A_SEED_LO, 32'h1234_5678);
    write_param(A_SEED_HI, 32'h9ABC_DEF0);
    write_param(A_HEAD, 32'h0000_1234);
    write_param(A_ROW_BASE, 32'h0000_0100);
    write_param(A_KEY_BASE, 32'h0001_0008);
    for (logic [11:0] a = A_KEYS; a <= A_KEY_BASE; a += 4)
      expect_reg(a, shadow[int'(a) / 4], $sformatf("read back %h", a));

    // -------------------------------------------------------------------------
    // START outcomes
    // -------------------------------------------------------------------------
    takes_before = takes;
    write_param(A_KEYS, 32'h0);
    write_reg(A_CONTROL, 32'h1);
    expect_reg(A_STATUS, 32'h8, "START with KEYS = 0 sets only ERROR");
    write_reg(A_STATUS, 32'h7);
    expect_reg(A_STATUS, 32'h8, "STATUS write without bit 3 keeps ERROR");
    clear_error();
    expect_reg(A_STATUS, 32'h0, "ERROR cleared");
    write_param(A_KEYS, 32'h5);
    write_param(A_ROWS, 32'h0);
    write_reg(A_CONTROL, 32'h1);
    expect_reg(A_STATUS, 32'h8, "START with ROWS = 0");
    clear_error();
    write_param(A_ROWS, 32'hD);
    write_reg(A_CONTROL, 32'h1);
    expect_reg(A_STATUS, 32'h8, "START with ROWS = 13");
    clear_error();
    write_reg(A_CONTROL, 32'hFFFF_FFFE);
    expect_reg(A_STATUS, 32'h0, "CONTROL write without START");
    wait_core(50);
    check(takes == takes_before, "a rejected START was taken");

    // BUSY stays set from the START acknowledge while the busy report lags,
    // here by 44 cycles, which the acknowledge's round trip still covers
    busy_report_delay = 44;
    pass_length = 600;
    write_param(A_ROWS, 32'hC);
    write_reg(A_CONTROL, 32'h1);
    for (int i = 0; i < 12; i++) begin
      status(data);
      check(data[BUSY_BIT] === 1'b1, $sformatf("BUSY low in read %0d after START with a late busy report", i));
    end
    wait_status_bit(BUSY_BIT, 1'b0, 400, "pass with a late busy report did not end");
    check(takes == takes_before + 1, "START with a late busy report not taken once");
    check_taken_params();
    busy_report_delay = 0;
    takes_before = takes;

    // Valid START, then STATUS in the cycle after the acknowledge
    write_param(A_ROWS, 32'hC);
    pass_length = 3000;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = A_CONTROL;
    reg_wdata = 32'h1;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (reg_ack !== 1'b1);
    reg_write = 1'b0;
    reg_addr  = A_STATUS;
    @(posedge cfg_clk);
    #1;
    check(reg_ack === 1'b0, "acknowledge longer than one cycle");
    @(posedge cfg_clk);
    #1;
    check(reg_ack === 1'b1, "back-to-back request not taken in the cycle after the acknowledge");
    check(reg_rdata[BUSY_BIT] && reg_rdata[PEND_BIT], "BUSY and PENDING right after START");
    reg_req = 1'b0;
    wait_status_bit(PEND_BIT, 1'b0, 20, "PENDING did not clear on the take");
    check(takes == takes_before + 1, "START not taken once");
    check_taken_params();
    expect_reg(A_STATUS, 32'h1, "BUSY while the pass runs");

    // START queued during a pass, then START and a parameter write while pending
    write_param(A_SCALE, 32'h4040_0000);
    write_reg(A_CONTROL, 32'h1);
    expect_reg(A_STATUS, 32'h3, "queued START pending");
    write_reg(A_CONTROL, 32'h1);
    expect_reg(A_STATUS, 32'hB, "START while PENDING sets ERROR");
    clear_error();
    write_reg(A_SCALE, 32'h0BAD_0BAD);
    expect_reg(A_STATUS, 32'hB, "parameter write while PENDING sets ERROR");
    expect_reg(A_SCALE, shadow[int'(A_SCALE) / 4], "parameter write while PENDING is ignored");
    clear_error();
    write_reg(A_STATUS, 32'hF);
    expect_reg(A_STATUS, 32'h3, "STATUS write leaves BUSY and PENDING");
    check(takes == takes_before + 1, "queued START taken during the pass");
    pass_length = 400;
    wait_status_bit(PEND_BIT, 1'b0, 400, "queued START not taken after the pass");
    check(takes == takes_before + 2, "queued START not taken exactly once");
    check_taken_params();

    // BUSY falls within four cfg_clk cycles after the pass ends
    wait (!model_busy);
    begin
      realtime deadline;
      deadline = busy_fall_time + 4 * 2 * CFG_HALF;
      @(posedge cfg_clk);
      while ($realtime < deadline) @(posedge cfg_clk);
      #1;
      expect_reg(A_STATUS, 32'h0, "BUSY four cycles after the pass");
    end

    // -------------------------------------------------------------------------
    // Core reset: START during it, access during and just after it
    // -------------------------------------------------------------------------
    takes_before = takes;
    rst_n = 1'b0;
    wait_status_bit(CRST_BIT, 1'b1, 10, "CORE_RESET not shown during a core reset");
    expect_reg(A_SCALE, shadow[int'(A_SCALE) / 4], "access during a core reset");
    write_reg(A_CONTROL, 32'h1);
    expect_reg(A_STATUS, 32'h4, "START during a core reset has no effect");
    write_param(A_HEAD, 32'h0000_4321);
    expect_reg(A_HEAD, 32'h4321, "parameter write during a core reset");
    @(posedge cfg_clk);
    #3;
    rst_n = 1'b1;
    expect_reg(A_HEAD, 32'h4321, "access right after the core reset release");
    settle_all();
    check(takes == takes_before, "START during a core reset was taken");

    // START before the notice reaches the configuration domain
    takes_before = takes;
    rst_n = 1'b0;
    write_reg(A_CONTROL, 32'h1);
    check(u_reg_file.pending == 1'b1, "START before the notice is seen not pending");
    wait_status_bit(PEND_BIT, 1'b0, 10, "notice did not drop the pending START");
    expect_reg(A_STATUS, 32'h4, "only CORE_RESET during the reset");
    rst_n = 1'b1;
    settle_all();
    wait_core(100);
    check(takes == takes_before, "START dropped by the notice was taken");

    // Short core reset while a pass is pending behind a running one
    write_reg(A_KEYS, 32'h7);
    shadow[int'(A_KEYS) / 4] = 32'h7;
    pass_length = 1500;
    write_reg(A_CONTROL, 32'h1);
    wait_status_bit(PEND_BIT, 1'b0, 20, "START not taken");
    takes_before = takes;
    write_reg(A_CONTROL, 32'h1);
    write_reg(A_CONTROL, 32'h1);
    core_pulse(2.0);
    wait_status_bit(PEND_BIT, 1'b0, 20, "pending START not dropped by a short core reset");
    check(u_reg_file.error == 1'b1, "second START while pending did not set ERROR");
    clear_error();
    settle_all();
    wait_core(200);
    check(takes == takes_before, "a START dropped by a core reset was taken");

    // The handshake recovers from every phase of a short reset
    for (int gap = 0; gap < 40; gap++) begin
      takes_before = takes;
      pass_length  = 30;
      write_reg(A_CONTROL, 32'h1);
      #(real'(gap) * 1.37);
      core_pulse(1.0);
      #(3.0 + real'(gap) * 2.9);
      core_pulse(0.5 + real'(gap % 3));
      settle_all();
      check(takes <= takes_before + 1, $sformatf("gap %0d: START taken twice", gap));
      expect_reg(A_STATUS, 32'h0, $sformatf("gap %0d: status after recovery", gap));
      takes_before = takes;
      write_reg(A_CONTROL, 32'h1);
      wait_status_bit(BUSY_BIT, 1'b0, 100, $sformatf("gap %0d: pass after recovery did not end", gap));
      check(takes == takes_before + 1, $sformatf("gap %0d: START after recovery not taken once", gap));
    end

    // -------------------------------------------------------------------------
    // Configuration reset
    // -------------------------------------------------------------------------

    // With a pending pass behind a running one
    pass_length = 600;
    takes_before = takes;
    write_reg(A_CONTROL, 32'h1);
    wait_status_bit(PEND_BIT, 1'b0, 20, "START not taken");
    write_reg(A_CONTROL, 32'h1);
    write_reg(A_CONTROL, 32'h1);
    expect_reg(A_STATUS, 32'hB, "pending and error before the configuration reset");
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
    check(reg_ack === 1'b0, "reg_ack not forced low at once by the configuration reset");
    reg_req = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #2;
    cfg_rst_n = 1'b1;
    expect_reg(A_STATUS, 32'h1, "configuration reset drops the pending pass and ERROR, BUSY stays");
    for (logic [11:0] a = A_KEYS; a <= A_KEY_BASE; a += 4)
      expect_reg(a, shadow[int'(a) / 4], $sformatf("parameter %h kept over the configuration reset", a));
    wait_status_bit(BUSY_BIT, 1'b0, 400, "running pass did not end");
    wait_core(100);
    check(takes == takes_before + 1, "dropped pending pass was taken");

    // Shortly after a START at an idle core: taken or dropped, never both
    for (int offset = 0; offset < 12; offset++) begin
      takes_before = takes;
      pass_length  = 100;
      write_reg(A_CONTROL, 32'h1);
      #(real'(offset) * 1.7);
      cfg_rst_n = 1'b0;
      #(2.0 + real'(offset));
      cfg_rst_n = 1'b1;
      expect_reg(A_STATUS, {31'd0, model_busy | (takes != takes_before)},
                 $sformatf("offset %0d: BUSY is the core's state after the release", offset));
      settle_all();
      check(takes <= takes_before + 1, $sformatf("offset %0d: START taken twice", offset));
    end

    // Four cycles of silence after a configuration reset, every time
    @(posedge cfg_clk);
    #4;
    cfg_rst_n = 1'b0;
    #1;
    cfg_rst_n = 1'b1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = A_STATUS;
    edges     = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      edges++;
    end while (reg_ack !== 1'b1 && edges < 20);
    check(edges == 5, $sformatf("acknowledge %0d edges after a short configuration reset", edges));
    reg_req = 1'b0;

    // Equal clocks, as in scan shift, and a START between two short resets
    clk_half = CFG_HALF;
    for (int gap = 0; gap < 30; gap++) begin
      takes_before = takes;
      pass_length  = 3;
      core_pulse(1.0);
      #(5.0 + real'(gap) * 3.3);
      write_reg(A_CONTROL, 32'h1);
      #(real'(gap % 7) * 2.1);
      core_pulse(1.0);
      settle_all();
      check(takes <= takes_before + 1, $sformatf("slow gap %0d: START taken twice", gap));
      expect_reg(A_STATUS, 32'h0, $sformatf("slow gap %0d: status after recovery", gap));
      takes_before = takes;
      write_reg(A_CONTROL, 32'h1);
      wait_status_bit(BUSY_BIT, 1'b0, 100, $sformatf("slow gap %0d: pass after recovery did not end", gap));
      check(takes == takes_before + 1, $sformatf("slow gap %0d: START after recovery not taken once", gap));
    end

    // A core clock slower than cfg_clk: a second reset while the core still
    // sees the acknowledge of the first notice, after a START that followed it
    clk_half = 2.0 * CFG_HALF;
    for (int gap = 0; gap < 24; gap++) begin
      logic [31:0] value;
      takes_before = takes;
      pass_length  = 3;
      core_pulse(1.0);
      do
        status(value);
      while (value[CRST_BIT] !== 1'b1);
      do
        status(value);
      while (value[CRST_BIT] !== 1'b0);
      write_reg(A_CONTROL, 32'h1);
      #(real'(gap) * 1.9);
      core_pulse(1.0);
      settle_all();
      wait_status_bit(BUSY_BIT, 1'b0, 100, $sformatf("slow core gap %0d: pass did not end", gap));
      check(takes <= takes_before + 1, $sformatf("slow core gap %0d: START taken twice", gap));
      expect_reg(A_STATUS, 32'h0, $sformatf("slow core gap %0d: status after recovery", gap));
      takes_before = takes;
      write_reg(A_CONTROL, 32'h1);
      wait_status_bit(BUSY_BIT, 1'b0, 100, $sformatf("slow core gap %0d: pass after recovery did not end", gap));
      check(takes == takes_before + 1, $sformatf("slow core gap %0d: START after recovery not taken once", gap));
    end
    clk_half = 0.4545;

    // Both resets together, then a START in the first cycle allowed
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    settle_all();
    takes_before = takes;
    write_reg(A_CONTROL, 32'h1);
    wait_status_bit(BUSY_BIT, 1'b0, 100, "pass after both resets did not end");
    check(takes == takes_before + 1, "START after both resets not taken once");
    check_taken_params();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
