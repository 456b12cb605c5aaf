// =============================================================================
// attn_reg_reset_tb.sv      Parameter writes cut by the configuration reset
// =============================================================================

module attn_reg_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import attn_pkg::*;

  localparam real CFG_HALF = 5.0;
  localparam real CLK_HIGH = 0.416;
  localparam real CLK_LOW  = 0.417;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam int          ERROR_BIT   = 3;

  localparam logic [31:0] CUT_VALUE     = 32'hDEAD_BEEF;
  localparam logic [31:0] CONTROL_VALUE = 32'hA5C3_5A3C;
  localparam int          ACK_LIMIT     = 20;
  localparam int          HELD_EDGES    = 4;
  localparam int          RELEASE_EDGES = 4;

  typedef struct {
    string       name;
    logic [11:0] address;
    logic [31:0] mask;
  } register_t;

  localparam int REGISTERS = 10;
  localparam int POINTS    = 6;

  register_t registers [REGISTERS] = '{
    '{"KEYS",           12'h010, 32'h0000_FFFF},
    '{"ROWS",           12'h014, 32'h0000_000F},
    '{"SCALE",          12'h018, 32'hFFFF_FFFF},
    '{"DROP_FACTOR",    12'h01C, 32'hFFFF_FFFF},
    '{"DROP_THRESHOLD", 12'h020, 32'h0000_00FF},
    '{"SEED_LO",        12'h024, 32'hFFFF_FFFF},
    '{"SEED_HI",        12'h028, 32'hFFFF_FFFF},
    '{"HEAD",           12'h02C, 32'h0000_7FFF},
    '{"ROW_BASE",       12'h030, 32'h0000_FFFF},
    '{"KEY_BASE",       12'h034, 32'hFFFF_FFF8}
  };

  // Offsets of the cfg_rst_n fall after edge E0, in ns
  real points [POINTS] = '{0.2, 1.0, 2.5, 5.0, 7.0, 9.5};

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         key_in_ready;
  logic         key_out_valid;
  logic [63:0]  key_out_kv;
  logic [127:0] key_out_acc;
  logic         query_ready;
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

  // The 0.833 ns period is split unevenly to stay on the 1 ps grid
  always begin
    clk = 1'b1;
    #(CLK_HIGH);
    clk = 1'b0;
    #(CLK_LOW);
  end

  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  attn_grad dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .key_in_valid  (1'b0),
    .key_in_ready  (key_in_ready),
    .key_in_kv     (64'd0),
    .key_in_acc    (128'd0),
    .key_out_valid (key_out_valid),
    .key_out_kv    (key_out_kv),
    .key_out_acc   (key_out_acc),
    .query_valid   (1'b0),
    .query_ready   (query_ready),
    .query_data    (64'd0),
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
  // Checks
  // ===========================================================================

  int checks = 0;
  int misses = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      misses++;
      $display("MISS %s", what);
    end
  endtask

  // ===========================================================================
  // Acknowledge monitors
  // ===========================================================================

  bit ack_watch = 1'b0;
  bit cut_watch = 1'b0;
  int ack_faults = 0;
  int cut_acks = 0;

  // Requests are dropped on the acknowledge, so two high edges in a row or
  // an unknown value are faults
  always @(posedge cfg_clk) begin
    logic previous;
    if (ack_watch && cfg_rst_n === 1'b1) begin
      if ($isunknown(reg_ack) || (reg_ack === 1'b1 && previous === 1'b1)) begin
        ack_faults++;
        $display("reg_ack %b at %0t after %b", reg_ack, $realtime, previous);
      end
    end
    previous = reg_ack;
  end

  always @(reg_ack) begin
    if (cut_watch && reg_ack !== 1'b0)
      cut_acks++;
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  // Requests are driven and acknowledges sampled at the falling edge
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit acked);
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    acked     = 1'b0;
    read_data = 'x;
    for (int cycle = 0; cycle < ACK_LIMIT && !acked; cycle++) begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1) begin
        acked     = 1'b1;
        read_data = reg_rdata;
      end
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit acked;
    access(1'b1, address, data, unused, acked);
    check(acked, $sformatf("%s: write of %h not acknowledged", what, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit acked;
    access(1'b0, address, '0, data, acked);
    check(acked && !$isunknown(data) && (data & mask) == expected,
          $sformatf("%s: read %h (acknowledged %0d), expected %h", what, data, acked, expected));
  endtask

  // ===========================================================================
  // Parameter write cut by the reset
  // ===========================================================================

  // The write is raised just after edge E0 and cfg_rst_n falls before E1.
  // The requester is reset too and withdraws the write after E1.
  task automatic cut_write(input int index, input int point);
    register_t   target;
    logic [31:0] kept;
    logic [31:0] data;
    string       what;
    bit          held_low;
    int          take_edge;

    target   = registers[index];
    kept     = target.mask & (32'h1111_1111 * (point + 1));
    what     = $sformatf("%s, reset %0.1f ns after E0", target.name, points[point]);
    held_low = 1'b1;
    data     = 'x;

    // Value the cut write must leave
    write_register(target.address, kept, what);

    // E0 and the write that the reset cuts
    repeat (2) @(posedge cfg_clk);
    cut_acks  = 0;
    cut_watch = 1'b1;
    #0.1;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = target.address;
    reg_wdata = CUT_VALUE & target.mask;
    #(points[point] - 0.1);
    cfg_rst_n = 1'b0;

    // E1 and the held reset
    for (int held = 0; held < HELD_EDGES; held++) begin
      @(posedge cfg_clk);
      #0.1;
      if (reg_ack !== 1'b0)
        held_low = 1'b0;
      if (held == 0) begin
        #0.9;
        reg_req   = 1'b0;
        reg_write = 1'b0;
      end
    end
    check(held_low, $sformatf("%s: reg_ack not low while the reset is held", what));

    // Release with a read waiting, taken at the fifth edge
    #3.0;
    cfg_rst_n = 1'b1;
    cut_watch = 1'b0;
    check(cut_acks == 0, $sformatf("%s: %0d acknowledge changes for the cut write", what, cut_acks));
    reg_req   = 1'b1;
    reg_addr  = target.address;
    take_edge = 0;
    for (int edges = 1; edges <= ACK_LIMIT && take_edge == 0; edges++) begin
      @(posedge cfg_clk);
      #0.1;
      if (reg_ack === 1'b1) begin
        take_edge = edges;
        data      = reg_rdata;
      end
    end
    reg_req = 1'b0;
    check(take_edge == RELEASE_EDGES + 1,
          $sformatf("%s: read taken at edge %0d after the release (0 for none)", what, take_edge));
    check(take_edge != 0 && !$isunknown(data) && data == kept,
          $sformatf("%s: read %h, expected the kept %h", what, data, kept));

    expect_register(ADDR_STATUS, 32'h1 << ERROR_BIT, 32'h0, $sformatf("%s: ERROR", what));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    repeat (3) @(posedge cfg_clk);
    #2.0;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) @(posedge cfg_clk);
    ack_watch = 1'b1;

    expect_register(ADDR_ID, 32'hFFFF_FFFF, {16'h4147, 8'(TILES), 8'(LANES)}, "ID");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the resets");

    // Plain writes
    foreach (registers[index]) begin
      write_register(registers[index].address, CONTROL_VALUE & registers[index].mask,
                     registers[index].name);
      expect_register(registers[index].address, 32'hFFFF_FFFF, CONTROL_VALUE & registers[index].mask,
                      $sformatf("%s after a plain write", registers[index].name));
    end

    // Writes cut by the reset
    foreach (registers[index])
      for (int point = 0; point < POINTS; point++)
        cut_write(index, point);

    check(ack_faults == 0, $sformatf("%0d reg_ack faults", ack_faults));

    if (misses == 0)
      $display("BENCH PASS %0d checks", checks);
    else
      $display("BENCH FAIL %0d of %0d checks missed", misses, checks);
    $finish;
  end

  initial begin
    #100_000;
    $display("MISS watchdog at %0t", $realtime);
    $display("BENCH FAIL watchdog, %0d of %0d checks missed before it", misses, checks);
    $finish;
  end

endmodule
