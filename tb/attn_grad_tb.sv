// =============================================================================
// attn_grad_tb.sv      Self-checking testbench of the attention-gradient block
// =============================================================================

// Findings of the probes bound into the design, when they are compiled in
package attn_grad_probe_pkg;

  bit    probes_present = 1'b0;

  int    gate_watches = 0;
  real   gated_edge_ns = 0.0;
  bit    gates_quiet = 1'b0;
  int    quiet_edges = 0;
  string quiet_gate = "";
  real   quiet_gate_ns = 0.0;

  int    order_watches = 0;
  int    order_values = 0;
  int    order_gap_min = 1000;
  int    order_gap_max = 0;
  int    order_errors = 0;
  string order_first = "";

  function automatic void order_fail(input string text);
    order_errors++;
    if (order_first == "") begin
      order_first = $sformatf("%0.3f ns: %s", $realtime / 1ns, text);
    end
  endfunction

endpackage

module attn_grad_tb;

  import attn_model_pkg::*;
  import attn_tb_pkg::*;
  import attn_grad_probe_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_KEYS       = 12'h010;
  localparam logic [11:0] ADDR_ROWS       = 12'h014;
  localparam logic [11:0] ADDR_SCALE      = 12'h018;
  localparam logic [11:0] ADDR_FACTOR     = 12'h01C;
  localparam logic [11:0] ADDR_THRESHOLD  = 12'h020;
  localparam logic [11:0] ADDR_SEED_LO    = 12'h024;
  localparam logic [11:0] ADDR_SEED_HI    = 12'h028;
  localparam logic [11:0] ADDR_HEAD       = 12'h02C;
  localparam logic [11:0] ADDR_ROW_BASE   = 12'h030;
  localparam logic [11:0] ADDR_KEY_BASE   = 12'h034;

  localparam logic [31:0] ID_VALUE        = 32'h4147_0C04;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_PENDING    = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_ERROR      = 3;

  localparam int LATENCY           = 60;
  localparam real CFG_PERIOD_NS    = 10.0;
  localparam int TILES             = attn_pkg::TILES;

  // A tile's root gate stops within QUIET_EDGES edges once no beat, load,
  // queued dS, wake or reset is left in it. Wake and reset leave tile i i
  // cycles after tile 0, which is at most WAKE_DELAY cycles after the last
  // beat of the pass on key_out or ds_data, or after a core reset's release.
  localparam int QUIET_EDGES       = 32;
  localparam int WAKE_DELAY        = 4;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  real  period_ns = 0.909;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         key_in_valid = 1'b0;
  logic         key_in_ready;
  logic [63:0]  key_in_kv = '0;
  logic [127:0] key_in_acc = '0;
  logic         key_out_valid;
  logic [63:0]  key_out_kv;
  logic [127:0] key_out_acc;
  logic         query_valid = 1'b0;
  logic         query_ready;
  logic [63:0]  query_data = '0;
  logic         ds_valid;
  logic [31:0]  ds_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [7:0]   scan_out;
  logic         scan_cfg_out;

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

  // The offset keeps the two clocks' edges apart at the start. A pause
  // stretches one low phase, which the asynchronous crossing must allow.
  real cfg_pause_ns = 0.0;

  initial begin
    #(3.3ns);
    forever begin
      #(CFG_PERIOD_NS * 0.5ns);
      cfg_clk = ~cfg_clk;
      if (cfg_clk == 1'b0 && cfg_pause_ns > 0.0) begin
        #(cfg_pause_ns * 1ns);
        cfg_pause_ns = 0.0;
      end
    end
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_cfg_in   (1'b0),
    .scan_cfg_out  (scan_cfg_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  string  test_name = "workload";
  int     errors = 0;
  int     checks = 0;
  real    deadline_ns = 20000.0;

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
  // Expected passes
  // ===========================================================================

  typedef struct {
    longint       due;
    attn_tb_pass  pass;
    int           beat;
  } out_entry_t;

  attn_tb_pass passes [$];
  out_entry_t  outstanding [$];
  int          pass_count = 0;
  bit          checking = 1'b0;
  longint      cycle = 0;

  // Reset bookkeeping in clk cycles
  bit          rst_seen_low = 1'b1;
  longint      reset_edge = -1000;
  longint      release_edge = -1000;
  attn_tb_pass abandoned = null;
  real         last_reset_ns = 0.0;

  // Port values for the next falling edge
  logic         next_key_valid = 1'b0;
  logic [63:0]  next_key_kv = '0;
  logic [127:0] next_key_acc = '0;
  logic         next_query_valid = 1'b0;
  logic [63:0]  next_query_data = '0;

  // Stimulus knobs
  int          key_bubble_pct = 0;
  int          query_bubble_pct = 0;
  int          stall_at_beat = -1;
  int          stall_cycles = 0;
  int          final_stall_cycles = 0;
  int          stall_left = 0;

  // Figures
  longint      key_window_cycles = 0;
  longint      key_window_scores = 0;
  real         load_start_ns = -1.0;
  real         load_end_ns = -1.0;
  attn_tb_pass last_done = null;

  function automatic attn_tb_pass new_pass(input pass_params_t params, input mix_t row_mix,
                                           input mix_t key_mix, input mix_t acc_mix,
                                           input mix_t scalar_mix);
    attn_tb_pass pass;
    pass = new(params, pass_count);
    pass_count++;
    pass.fill(row_mix, key_mix, acc_mix, scalar_mix);
    return pass;
  endfunction

  function automatic attn_tb_pass plain_pass(input int keys, input int rows);
    return new_pass(random_params(keys, rows), MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
  endfunction

  // Thresholds at the ends of the range, in turn
  logic [7:0] edge_thresholds [4] = '{8'd0, 8'd1, 8'd254, 8'd255};
  int         edge_turn = 0;
  int         edge_passes = 0;

  function automatic logic [7:0] next_edge_threshold();
    edge_turn++;
    return edge_thresholds[(edge_turn - 1) % 4];
  endfunction

  // A pass with elements on both sides of the keep rule's edge (draw equal
  // to the threshold, kept, and one above it, dropped), whose dS shows the
  // side. The pass fails when it ends without both sides checked.
  function automatic attn_tb_pass edge_pass(input int keys, input int rows,
                                            input logic [7:0] threshold);
    pass_params_t params;
    attn_tb_pass  pass;
    do begin
      params = edge_params(keys, rows, threshold, 12'hFFF);
      pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    end while (!pass.edge_ready(12'hFFF));
    pass.edge_required = 1'b1;
    return pass;
  endfunction

  function automatic bit pass_done(input attn_tb_pass pass);
    return pass.key_taken == pass.beats() && pass.out_seen == pass.beats()
           && pass.ds_seen == 6 * pass.keys;
  endfunction

  // Every expected pass and beat is given up at a core reset
  function automatic void abandon_all();
    if (passes.size() > 0) begin
      abandoned = passes[0];
    end
    passes.delete();
  endfunction

  // ===========================================================================
  // Stream, query and dS ports
  // ===========================================================================

  function automatic void check_key_out();
    out_entry_t entry;
    bit         optional;

    // Beats due within 16 cycles of a core reset may still leave
    while (outstanding.size() > 0 && outstanding[0].due < cycle) begin
      void'(outstanding.pop_front());
    end
    if (outstanding.size() > 0 && outstanding[0].due == cycle) begin
      entry = outstanding.pop_front();
      optional = entry.due < reset_edge + 16;
      if (optional && key_out_valid !== 1'b1) begin
        return;
      end
      if (key_out_valid !== 1'b1) begin
        fail($sformatf("pass %0d beat %0d: key_out_valid low %0d cycles after acceptance",
                       entry.pass.number, entry.beat, LATENCY));
        return;
      end
      expect_equal(key_out_kv, entry.pass.kv_beat(entry.beat),
                   $sformatf("pass %0d beat %0d key_out_kv", entry.pass.number, entry.beat));
      if (!optional) begin
        expect_equal(key_out_acc, entry.pass.acc_expected(entry.beat),
                     $sformatf("pass %0d beat %0d (key %0d chunk %0d) key_out_acc",
                               entry.pass.number, entry.beat, entry.beat / 16 - 3,
                               entry.beat % 16));
        entry.pass.out_seen++;
      end
      return;
    end
    if (checking && key_out_valid !== 1'b0) begin
      fail($sformatf("key_out_valid is %b with no beat due", key_out_valid));
    end
  endfunction

  function automatic void check_ds();
    attn_tb_pass pass;
    int          key;
    int          beat;
    string       edge_error;

    if (ds_valid === 1'b0 || !checking) begin
      return;
    end
    if (ds_valid !== 1'b1) begin
      fail($sformatf("ds_valid is %b", ds_valid));
      return;
    end

    // A beat already on the port when the reset arrives
    if (cycle == reset_edge && abandoned != null && abandoned.ds_seen < 6 * abandoned.keys) begin
      pass = abandoned;
    end
    else if (cycle <= reset_edge || passes.size() == 0) begin
      fail("ds_valid high with no dS beat expected");
      return;
    end
    else begin
      pass = passes[0];
    end

    key = pass.ds_seen / 6;
    beat = pass.ds_seen % 6;
    if (pass.ds_seen >= 6 * pass.keys) begin
      fail($sformatf("pass %0d: more than %0d dS beats", pass.number, 6 * pass.keys));
      return;
    end
    if (pass.key_taken < 16 * (key + 1)) begin
      fail($sformatf("pass %0d: dS beat of key %0d before its last k/v beat was taken",
                     pass.number, key));
    end
    expect_equal(ds_data, pass.ds_beat(key, beat),
                 $sformatf("pass %0d key %0d dS beat %0d (rows %0d, %0d)", pass.number, key,
                           beat, 2 * beat, 2 * beat + 1));
    for (int half = 0; half < 2; half++) begin
      edge_error = pass.edge_check(key, 2 * beat + half, ds_data[16*half +: 16]);
      if (edge_error != "") begin
        fail(edge_error);
      end
    end
    pass.ds_seen++;
  endfunction

  function automatic void retire_passes();
    attn_tb_pass pass;
    while (passes.size() > 0 && pass_done(passes[0])) begin
      pass = passes.pop_front();
      pass.end_cycle = cycle;
      pass.end_ns = now_ns();
      if (pass.edge_required) begin
        checks++;
        edge_passes++;
        if (!pass.edge_met()) begin
          fail($sformatf("pass %0d with threshold %0d checked %0d kept and %0d dropped elements at the keep rule's edge, both sides expected",
                         pass.number, pass.params.threshold, pass.edge_kept, pass.edge_dropped));
        end
      end
      last_done = pass;
      key_window_cycles += pass.last_key_cycle - pass.first_key_cycle + 1;
      key_window_scores += 12 * pass.keys;
    end
  endfunction

  function automatic attn_tb_pass loading_pass();
    if (passes.size() > 0 && passes[0].query_taken < passes[0].query_beats()) begin
      return passes[0];
    end
    return null;
  endfunction

  function automatic attn_tb_pass streaming_pass();
    if (passes.size() > 0 && passes[0].query_taken == passes[0].query_beats()
        && passes[0].key_taken < passes[0].beats()) begin
      return passes[0];
    end
    return null;
  endfunction

  function automatic void query_port();
    attn_tb_pass pass;
    pass = loading_pass();

    if (checking && query_ready !== 1'b0 && (pass == null || rst_n !== 1'b1
                                             || cycle <= release_edge + 16)) begin
      fail($sformatf("query_ready is %b with no query beat expected", query_ready));
    end
    if (query_valid === 1'b1 && query_ready === 1'b1 && pass != null) begin
      if (pass.first_query_cycle < 0) begin
        pass.first_query_cycle = cycle;
      end
      pass.query_taken++;
    end

    pass = loading_pass();
    if (pass == null) begin
      next_query_valid = 1'b0;
      next_query_data = random_64();
    end
    else if (query_valid === 1'b1 && query_ready !== 1'b1 || !chance(query_bubble_pct)) begin
      next_query_valid = 1'b1;
      next_query_data = pass.query_beat(pass.query_taken);
    end
    else begin
      next_query_valid = 1'b0;
    end
  endfunction

  function automatic void key_port();
    attn_tb_pass pass;
    out_entry_t  entry;
    pass = streaming_pass();

    if (checking && key_in_ready !== 1'b0 && (pass == null || rst_n !== 1'b1
                                              || cycle <= release_edge + 16)) begin
      fail($sformatf("key_in_ready is %b outside the key phase", key_in_ready));
    end
    if (key_in_valid === 1'b1 && key_in_ready === 1'b1 && pass != null) begin
      // A beat of slots N to 2 carries neither half and leaves no beat
      if (pass.key_taken / 16 < pass.keys || pass.key_taken / 16 >= 3) begin
        entry.due = cycle + LATENCY + 1;
        entry.pass = pass;
        entry.beat = pass.key_taken;
        outstanding.push_back(entry);
      end
      else begin
        pass.out_seen++;
      end
      if (pass.key_taken == 0) begin
        pass.first_key_cycle = cycle;
      end
      if (pass.key_taken == 16 * pass.keys - 1) begin
        pass.last_key_cycle = cycle;
      end
      pass.key_taken++;
      if (pass.key_taken == stall_at_beat) begin
        stall_left = stall_cycles;
      end
      if (pass.key_taken == 16 * pass.keys) begin
        stall_left = final_stall_cycles;
      end
    end

    // A beat once offered stays until it is taken
    pass = streaming_pass();
    if (pass == null) begin
      next_key_valid = 1'b0;
      next_key_kv = random_64();
      next_key_acc = random_128();
    end
    else if (stall_left > 0) begin
      stall_left--;
      next_key_valid = 1'b0;
    end
    else if (key_in_valid === 1'b1 && key_in_ready !== 1'b1 || !chance(key_bubble_pct)) begin
      next_key_valid = 1'b1;
      next_key_kv = pass.kv_beat(pass.key_taken);
      next_key_acc = pass.acc_beat(pass.key_taken);
    end
    else begin
      next_key_valid = 1'b0;
    end
  endfunction

  // Core reset edges, as the clk domain samples rst_n
  function automatic void track_core_reset();
    if (rst_n !== 1'b1) begin
      if (!rst_seen_low) begin
        reset_edge = cycle;
        abandon_all();
        outstanding = outstanding.find(entry) with (entry.due < cycle + 16);
      end
      rst_seen_low = 1'b1;
    end
    else if (rst_seen_low) begin
      release_edge = cycle - 1;
      rst_seen_low = 1'b0;
    end
  endfunction

  // Checks run on the rising edge and inputs change on the falling edge, so no port races the clock
  always @(posedge clk) begin : clk_domain
    cycle++;
    track_core_reset();
    check_key_out();
    check_ds();
    retire_passes();
    query_port();
    key_port();
  end

  always @(negedge clk) begin : clk_drive
    key_in_valid = next_key_valid;
    key_in_kv = next_key_kv;
    key_in_acc = next_key_acc;
    query_valid = next_query_valid;
    query_data = next_query_data;
  end

  // ===========================================================================
  // Register port
  // ===========================================================================

  bit     cfg_checking = 1'b0;
  bit     cfg_seen_low = 1'b1;
  longint cfg_cycle = 0;
  longint cfg_release_edge = -1000;
  bit     ack_due = 1'b0;
  bit     ack_write = 1'b0;
  bit     held_request = 1'b0;
  real    take_ns = 0.0;
  event   request_taken;

  // reg_ack follows a taken request by exactly one cycle, outside configuration resets
  always @(posedge cfg_clk) begin : cfg_domain
    cfg_cycle++;
    if (cfg_rst_n !== 1'b1) begin
      if (cfg_checking && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b during the configuration reset", reg_ack));
      end
      cfg_seen_low = 1'b1;
      ack_due = 1'b0;
    end
    else begin
      if (cfg_seen_low) begin
        cfg_release_edge = cfg_cycle - 1;
        held_request = 1'b0;
        cfg_seen_low = 1'b0;
      end
      if (cfg_cycle <= cfg_release_edge + 4) begin
        if (cfg_checking && reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack is %b %0d cycles after the configuration reset",
                         reg_ack, cfg_cycle - cfg_release_edge));
        end
        held_request = held_request | (cfg_cycle == cfg_release_edge + 1 && reg_req === 1'b1);
      end
      else if (held_request) begin
        if (reg_ack === 1'b1) begin
          held_request = 1'b0;
        end
        else if (cfg_cycle > cfg_release_edge + 10) begin
          fail("the request held over the configuration reset was not acknowledged");
          held_request = 1'b0;
        end
      end
      else if (cfg_checking) begin
        if (ack_due && reg_ack !== 1'b1) begin
          fail("no reg_ack in the cycle after a request was taken");
        end
        if (!ack_due && reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack is %b with no request taken", reg_ack));
        end
        if (ack_due && ack_write && reg_rdata !== 32'd0) begin
          fail($sformatf("reg_rdata %h after a write, expected zero", reg_rdata));
        end
      end
      ack_due = reg_req === 1'b1 && reg_ack !== 1'b1 && cfg_cycle > cfg_release_edge + 4
                && !held_request;
      if (ack_due) begin
        ack_write = reg_write;
        take_ns = now_ns();
        -> request_taken;
      end
    end
  end

  // One access, returning what reg_rdata held in the acknowledge cycle
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    rdata = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    expect_equal(data, wanted, what);
  endtask

  // Two accesses back to back, the second taken in the cycle after the first acknowledge
  task automatic reg_pair(input bit write_1, input logic [11:0] address_1, input logic [31:0] data_1,
                          input bit write_2, input logic [11:0] address_2, input logic [31:0] data_2,
                          output logic [31:0] rdata_2);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write_1;
    reg_addr = address_1;
    reg_wdata = data_1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    @(negedge cfg_clk);
    reg_write = write_2;
    reg_addr = address_2;
    reg_wdata = data_2;
    @(posedge cfg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high for two cycles");
    end
    @(posedge cfg_clk);
    if (reg_ack !== 1'b1) begin
      fail("the request kept high after an acknowledge was not taken in the next cycle");
    end
    rdata_2 = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:4] !== 28'd0) begin
      fail($sformatf("STATUS unused bits %h", status));
    end
  endtask

  task automatic program_pass(input attn_tb_pass pass);
    reg_write_word(ADDR_KEYS, 32'(pass.params.keys));
    reg_write_word(ADDR_ROWS, 32'(pass.params.rows));
    reg_write_word(ADDR_SCALE, pass.params.scale);
    reg_write_word(ADDR_FACTOR, pass.params.factor);
    reg_write_word(ADDR_THRESHOLD, 32'(pass.params.threshold));
    reg_write_word(ADDR_SEED_LO, pass.params.seed_lo);
    reg_write_word(ADDR_SEED_HI, pass.params.seed_hi);
    reg_write_word(ADDR_HEAD, 32'(pass.params.head));
    reg_write_word(ADDR_ROW_BASE, 32'(pass.params.row_base));
    reg_write_word(ADDR_KEY_BASE, pass.params.key_base);
  endtask

  task automatic expect_parameters(input attn_tb_pass pass, input string when);
    reg_expect(ADDR_KEYS, 32'(pass.params.keys), {"KEYS ", when});
    reg_expect(ADDR_ROWS, 32'(pass.params.rows), {"ROWS ", when});
    reg_expect(ADDR_SCALE, pass.params.scale, {"SCALE ", when});
    reg_expect(ADDR_FACTOR, pass.params.factor, {"DROP_FACTOR ", when});
    reg_expect(ADDR_THRESHOLD, 32'(pass.params.threshold), {"DROP_THRESHOLD ", when});
    reg_expect(ADDR_SEED_LO, pass.params.seed_lo, {"SEED_LO ", when});
    reg_expect(ADDR_SEED_HI, pass.params.seed_hi, {"SEED_HI ", when});
    reg_expect(ADDR_HEAD, 32'(pass.params.head), {"HEAD ", when});
    reg_expect(ADDR_ROW_BASE, 32'(pass.params.row_base), {"ROW_BASE ", when});
    reg_expect(ADDR_KEY_BASE, pass.params.key_base, {"KEY_BASE ", when});
  endtask

  // ===========================================================================
  // Pass control
  // ===========================================================================

  // The pass is expected before START, since the core may take it before the acknowledge
  task automatic start_pass(input attn_tb_pass pass);
    logic [31:0] status;
    passes.push_back(pass);
    reg_pair(1'b1, ADDR_CONTROL, 32'd1, 1'b0, ADDR_STATUS, 32'd0, status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_ERROR] !== 1'b0) begin
      fail($sformatf("pass %0d: STATUS %h in the cycle after START, BUSY without ERROR expected",
                     pass.number, status));
    end
  endtask

  task automatic run_pass(input attn_tb_pass pass);
    program_pass(pass);
    start_pass(pass);
    wait_pass(pass);
  endtask

  function automatic bit expected(input attn_tb_pass pass);
    foreach (passes[index]) begin
      if (passes[index] == pass) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_pass(input attn_tb_pass pass);
    longint limit;
    limit = cycle + 16 * (pass.keys + 20) * (100 + key_bubble_pct) / 100 + stall_cycles
            + final_stall_cycles + 4000;
    while (expected(pass) && cycle < limit) begin
      @(posedge clk);
    end
    if (expected(pass)) begin
      fail($sformatf("pass %0d did not end: %0d of %0d query beats, %0d of %0d key beats, %0d out, %0d dS beats",
                     pass.number, pass.query_taken, pass.query_beats(), pass.key_taken,
                     pass.beats(), pass.out_seen, pass.ds_seen));
      abandon_all();
    end
  endtask

  // BUSY clears within 4 cfg_clk cycles after a pass ends
  task automatic wait_idle(input string when);
    logic [31:0] status;
    int          reads;
    bit          timed;
    reads = 0;
    timed = last_done != null && last_done.end_ns > last_reset_ns;
    do begin
      read_status(status);
      reads++;
      if (status[STATUS_BUSY] === 1'b0 && passes.size() > 0) begin
        fail($sformatf("%s: BUSY low while %0d passes are expected", when, passes.size()));
      end
      if (status[STATUS_BUSY] === 1'b1 && passes.size() == 0 && timed
          && take_ns > last_done.end_ns + 5.0 * CFG_PERIOD_NS) begin
        fail($sformatf("%s: BUSY still set %0.1f ns after the pass ended", when,
                       take_ns - last_done.end_ns));
      end
    end while ((status[STATUS_BUSY] !== 1'b0 || status[STATUS_PENDING] !== 1'b0) && reads < 400
               && errors < 25);
    expect_equal(status, 32'd0, {"STATUS when idle ", when});
  endtask

  // The notice of a core reset clears once both domains have seen it
  task automatic wait_notice_clear(input string when);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[STATUS_CORE_RESET] !== 1'b0 && reads < 40);
    if (status[STATUS_CORE_RESET] !== 1'b0) begin
      fail($sformatf("%s: CORE_RESET still set, STATUS %h", when, status));
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Idle for a number of cycles, with every watched root gate required to
  // be shut from QUIET_EDGES edges after the tiles went quiet. The flag
  // changes on falling edges, so it never races a gated edge.
  task automatic gates_stop(input longint quiet_from, input int count, input string when);
    longint shut;
    if (!probes_present) begin
      $display("root gates %s: not watched, the probes are not compiled in", when);
      clk_cycles(count);
      return;
    end
    if (gate_watches < TILES) begin
      fail($sformatf("%s: %0d root clock gates are watched, at least %0d expected", when,
                     gate_watches, TILES));
    end
    shut = quiet_from + WAKE_DELAY + TILES + QUIET_EDGES;
    while (cycle < shut) begin
      @(posedge clk);
    end
    @(negedge clk);
    quiet_edges = 0;
    quiet_gate = "";
    gates_quiet = 1'b1;
    $display("root gates %s: last gated edge %0d cycles after the quiet point, none expected from %0d",
             when, longint'((gated_edge_ns - now_ns()) / period_ns + 0.5) + cycle - quiet_from,
             shut - quiet_from);
    clk_cycles(count);
    @(negedge clk);
    gates_quiet = 1'b0;
    checks++;
    if (quiet_edges > 0) begin
      fail($sformatf("%s: %0d edges of gated clocks in %0d idle cycles, the first at %0.3f ns from %s",
                     when, quiet_edges, count, quiet_gate_ns, quiet_gate));
    end
  endtask

  // Polled on clock edges, which also fixes the phase of what follows
  task automatic wait_keys(input attn_tb_pass pass, input int count);
    do begin
      @(posedge clk);
    end while (pass.key_taken < count && expected(pass));
  endtask

  task automatic wait_queries(input attn_tb_pass pass, input int count);
    do begin
      @(posedge clk);
    end while (pass.query_taken < count && expected(pass));
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Reset edges are placed between clock edges
  task automatic core_reset_low();
    rst_n = 1'b0;
    last_reset_ns = now_ns();
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clk_cycles(25);
    checking = 1'b1;
    cfg_cycles(4);
    cfg_checking = 1'b1;
    #(1.7ns);
    cfg_rst_n = 1'b1;
    #(0.3ns);
    rst_n = 1'b1;
    clk_cycles(20);
    wait_notice_clear("after both resets");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after both resets");
  endtask

  // START whose acknowledge a configuration reset cuts off
  task automatic start_cut(input real phase_ns);
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = 32'd1;
    @(request_taken);
    #(phase_ns * 1ns);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Back-to-back passes, each START written once the previous request was taken
  task automatic run_workload();
    attn_tb_pass  list [$];
    pass_params_t params;
    logic [31:0]  status;
    int           sizes [3] = '{96, 256, 256};
    longint       scores;
    real          idle_start;

    foreach (sizes[index]) begin
      params = random_params(sizes[index], 12);
      params.threshold = threshold_of_11(16 * index);
      params.factor = 32'h3F880000;
      list.push_back(new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN));
    end

    foreach (list[index]) begin
      do begin
        read_status(status);
        if (index > 0 && status[STATUS_BUSY] !== 1'b1) begin
          fail($sformatf("STATUS %h while pass %0d runs", status, list[index - 1].number));
        end
      end while (status[STATUS_PENDING] !== 1'b0);
      program_pass(list[index]);
      start_pass(list[index]);
      if (index == 2) begin
        wait_keys(list[1], 16 * 16);
        load_start_ns = now_ns();
        wait_keys(list[1], 16 * list[1].keys);
        load_end_ns = now_ns();
      end
    end
    wait_pass(list[list.size() - 1]);
    wait_idle("after the workload");

    scores = 0;
    foreach (list[index]) begin
      scores += 12 * list[index].keys;
    end
    clk_cycles(200);
    idle_start = now_ns();
    clk_cycles(1000);
    $display("FIGURE scores_per_kcycle %0.1f", 1000.0 * key_window_scores / key_window_cycles);
    $display("FIGURE pass_scores_per_kcycle %0.1f",
             1000.0 * scores / (list[list.size() - 1].end_cycle - list[0].first_query_cycle));
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", now_ns());
  endtask

  // Bubbles, a long stall mid-pass and a stall after the last k/v beat
  task automatic run_stall();
    attn_tb_pass pass;
    logic [31:0] status;

    key_bubble_pct = 30;
    query_bubble_pct = 30;
    stall_at_beat = 16 * 5 + 7;
    stall_cycles = 300;
    final_stall_cycles = 200;
    pass = plain_pass(12, 12);
    program_pass(pass);
    start_pass(pass);
    wait_keys(pass, 16 * pass.keys);
    clk_cycles(150);
    read_status(status);
    if (status[STATUS_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS %h during the stall after the last k/v beat", status));
    end
    if (pass.key_taken != 16 * pass.keys) begin
      fail("beats were taken during the stall");
    end
    wait_pass(pass);
    wait_idle("after the stalled pass");

    key_bubble_pct = 0;
    query_bubble_pct = 0;
    stall_at_beat = -1;
    stall_cycles = 0;
    final_stall_cycles = 0;
    run_pass(plain_pass(6, 12));
    wait_idle("after the pass without bubbles");
  endtask

  // The last pass complements the generator inputs of the one before, so every bit is seen at 1
  task automatic run_dropout();
    int           thresholds [4] = '{0, 255, 128, 77};
    logic [31:0]  factors [4] = '{32'h3FA00000, 32'h43800000, 32'h40000000, 32'h3FAAAAAB};
    pass_params_t params;
    foreach (thresholds[index]) begin
      if (index < 3) begin
        params = random_params(8, 12);
      end
      else begin
        params = complement_generators(params);
      end
      params.threshold = 8'(thresholds[index]);
      params.factor = factors[index];
      run_pass(new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN));
      wait_idle("after a dropout pass");
    end
    run_keep_edges();
    run_threshold_writes();
    expect_edges_seen();
  endtask

  // Release 1.2 keeps an element when its draw is at most DROP_THRESHOLD.
  // Passes of thresholds 0, 1, 254 and 255 in turn, each with elements on
  // both sides of the edge, chosen among many seeds and key bases for the
  // positions whose sides were not yet seen, until every tile has shown
  // both sides
  task automatic run_keep_edges();
    logic [11:0]  kept_left;
    logic [11:0]  dropped_left;
    logic [7:0]   threshold;
    pass_params_t params;
    pass_params_t best;
    edge_draws_t  found;
    edge_draws_t  visible;
    attn_tb_pass  pass;
    int           score;
    int           best_score;
    int           count;

    kept_left = '1;
    dropped_left = '1;
    count = 0;
    while ((kept_left | dropped_left) != 0 && count < 40) begin
      threshold = next_edge_threshold();
      do begin
        best_score = -1;
        for (int candidate = 0; candidate < 256; candidate++) begin
          params = edge_params(32, 12, threshold, 12'hFFF);
          found = edge_draws(params);
          score = $countones(found.kept & kept_left) + $countones(found.dropped & dropped_left);
          if (score > best_score) begin
            best = params;
            best_score = score;
          end
        end
        pass = new_pass(best, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
        visible = pass.edge_visible(12'hFFF);
      end while (!pass.edge_ready(12'hFFF));
      pass.edge_required = 1'b1;
      kept_left &= ~visible.kept;
      dropped_left &= ~visible.dropped;
      run_pass(pass);
      count++;
    end
    wait_idle("after the passes on the keep rule's edge");
    $display("keep rule: %0d passes on the edge, positions left %03h kept and %03h dropped", count,
             kept_left, dropped_left);
  endtask

  // DROP_THRESHOLD written through the register port between passes of one
  // seed and key base, whose draws put elements on both sides of the edges
  // of 254, 1, 0 and 255. The threshold of the pending pass is written while
  // the one before runs, a write while that pass is pending has no effect,
  // and the last two thresholds are written alone between idle passes.
  task automatic run_threshold_writes();
    logic [7:0]   changes [4] = '{8'd254, 8'd1, 8'd0, 8'd255};
    pass_params_t params;
    attn_tb_pass  list [4];
    bit           ready;
    logic [31:0]  status;

    do begin
      params = edge_params(32, 12, 8'd254, 12'hFFF);
      ready = 1'b1;
      foreach (changes[index]) begin
        params.threshold = changes[index];
        list[index] = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
        list[index].edge_required = 1'b1;
        ready &= list[index].edge_ready(12'hFFF);
      end
    end while (!ready);

    program_pass(list[0]);
    start_pass(list[0]);
    do begin
      read_status(status);
    end while (status[STATUS_PENDING] !== 1'b0);
    reg_write_word(ADDR_THRESHOLD, 32'(list[1].params.threshold));
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after writing DROP_THRESHOLD while a pass runs");
    reg_expect(ADDR_THRESHOLD, 32'(list[1].params.threshold), "DROP_THRESHOLD written while a pass runs");
    start_pass(list[1]);
    reg_write_word(ADDR_THRESHOLD, 32'd77);
    reg_expect(ADDR_STATUS, 32'hB, "STATUS after writing DROP_THRESHOLD while a pass is pending");
    reg_expect(ADDR_THRESHOLD, 32'(list[1].params.threshold), "DROP_THRESHOLD after a write while a pass is pending");
    reg_write_word(ADDR_STATUS, 32'h8);
    if (!expected(list[0])) begin
      fail("the pass of threshold 254 ended before the threshold of the next was written");
    end
    wait_pass(list[0]);
    wait_pass(list[1]);
    wait_idle("after the threshold written while a pass ran");

    for (int index = 2; index < 4; index++) begin
      reg_write_word(ADDR_THRESHOLD, 32'(list[index].params.threshold));
      start_pass(list[index]);
      wait_pass(list[index]);
      wait_idle($sformatf("after the threshold %0d written alone", list[index].params.threshold));
    end
  endtask

  // Every threshold at an end of the range was seen on both sides of its
  // edge, the kept side alone at 255, and so was every position
  function automatic void expect_edges_seen();
    foreach (edge_thresholds[index]) begin
      checks++;
      if (edge_kept_count[edge_thresholds[index]] == 0
          || edge_thresholds[index] != 8'd255 && edge_dropped_count[edge_thresholds[index]] == 0) begin
        fail($sformatf("threshold %0d: %0d kept and %0d dropped elements at the edge were checked",
                       edge_thresholds[index], edge_kept_count[edge_thresholds[index]],
                       edge_dropped_count[edge_thresholds[index]]));
      end
    end
    checks++;
    if (edge_kept_positions != 12'hFFF || edge_dropped_positions != 12'hFFF) begin
      fail($sformatf("positions %03h kept and %03h dropped an element at the keep rule's edge, every one expected",
                     edge_kept_positions, edge_dropped_positions));
    end
  endfunction

  // Every position takes the same rows, so a fault in any one tile shows
  function automatic void same_rows(input attn_tb_pass pass, input logic [511:0] q,
                                    input logic [511:0] dout, input logic [31:0] l,
                                    input logic [31:0] d);
    for (int position = 0; position < 12; position++) begin
      pass.model.set_row(position, q, dout, l, d);
    end
  endfunction

  // Sums of 2^j and 3 * 2^(j-1) units, either sign, for j from 0 to 41, so
  // the leading one of s takes every place. Each pass has a SCALE that puts
  // |SCALE * s| between 2^-3 and 96, and with L = 0 and dp' - D = 1 a wrong
  // count moves p by at least 4%.
  task automatic run_leading_ones();
    logic [31:0]  scales [5] = '{32'h47000000, 32'h42000000, 32'h3D000000, 32'h38000000,
                                 32'h35800000};
    int           q_powers [4] = '{0, 0, 9, 17};
    int           counts [10] = '{1, 2, 3, 5, 6, 11, 21, 32, 42, 64};
    pass_params_t params;
    attn_tb_pass  pass;
    logic [511:0] q;
    logic [511:0] k;
    longint       total;
    int           key;

    foreach (scales[group]) begin
      params = random_params(group < 4 ? 40 : 20, 12);
      params.scale = scales[group];
      pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
      key = 0;

      // 448 x 448 terms reach the top places
      if (group == 4) begin
        same_rows(pass, {64{8'h7E}}, '0, 32'h00000000, 32'hBF800000);
        foreach (counts[index]) begin
          for (int sign = 0; sign < 2; sign++) begin
            k = '0;
            for (int element = 0; element < counts[index]; element++) begin
              k[8*element +: 8] = {1'(sign), 7'h7E};
            end
            pass.set_key(key, k, k);
            key++;
          end
        end
      end
      else begin
        for (int element = 0; element < 64; element++) begin
          q[8*element +: 8] = e4m3_power(q_powers[group]);
        end
        same_rows(pass, q, '0, 32'h00000000, 32'hBF800000);
        for (int place = 10 * group; place < 10 * group + 10; place++) begin
          for (int shape = 0; shape < 2; shape++) begin
            total = longint'(1) << place;
            if (shape == 1 && place > 0) begin
              total = total | (longint'(1) << (place - 1));
            end
            for (int sign = 0; sign < 2; sign++) begin
              k = e4m3_terms(total >> q_powers[group], 1'(sign));
              pass.set_key(key, k, k);
              key++;
            end
          end
        end
      end
      run_pass(pass);
    end
  endtask

  // Sums of 2^24 + 1, 2^24 + 3, 2^25 + 2 and 2^25 + 3 units: exact ties over
  // an even and an odd last bit and a round bit with sticky. With SCALE = 0.5
  // and L = 0, p is exactly 2^32 or 2^-32 (2^64 or 2^-64), and
  // dp' - D = 1 + 1/256 or 1 + 3/256 is itself a BF16 tie, so p one step
  // above or below a power of two changes dS.
  task automatic run_score_ties();
    logic [7:0]   lows [4] = '{8'h01, 8'h03, 8'h02, 8'h03};
    pass_params_t params;
    attn_tb_pass  pass;
    logic [511:0] q;
    logic [511:0] dout;
    logic [511:0] k;
    logic [511:0] v;
    logic [7:0]   high;
    int           variant;

    params = random_params(16, 12);
    params.scale = 32'h3F000000;
    pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    q = '0;
    q[7:0] = e4m3_power(12);
    q[15:8] = 8'h01;
    dout = '0;
    dout[7:0] = 8'h38;
    same_rows(pass, q, dout, 32'h00000000, 32'hBF800000);
    for (int key = 0; key < 16; key++) begin
      variant = key / 4;
      high = e4m3_power(variant < 2 ? 12 : 13);
      k = '0;
      k[7:0] = {1'(key % 2), high[6:0]};
      k[15:8] = {1'(key % 2), lows[variant][6:0]};
      v = '0;
      v[7:0] = (key / 2) % 2 == 0 ? 8'h02 : 8'h06;
      pass.set_key(key, k, v);
    end
    run_pass(pass);
  endtask

  // dp = 16 + n * 2^-18 for n up to 60, times DROP_FACTOR = 1.3333334, so
  // dp' rounds up for about half the keys. D takes out dp' of n = 0 and
  // leaves a difference of at most eight bits, and p = 1/8 keeps dS exact.
  task automatic run_gradient_rounding();
    pass_params_t params;
    attn_tb_pass  pass;
    logic [511:0] dout;
    logic [511:0] v;

    params = random_params(31, 12);
    params.scale = 32'h3F800000;
    params.factor = 32'h3FAAAAAB;
    pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    dout = '0;
    dout[7:0] = 8'h38;
    dout[15:8] = 8'h01;
    same_rows(pass, '0, dout, 32'h40400000, 32'h41AAAAAB);
    for (int key = 0; key < 31; key++) begin
      v = '0;
      v[7:0] = e4m3_power(13);
      v[15:8] = 8'(key + 1);
      pass.set_key(key, e4m3_vector(MIX_PLAIN), v);
    end
    run_pass(pass);
  endtask

  // D of +inf and -inf on alternate positions against dp of either sign, so
  // every tile subtracts a finite value from an infinity. DROP_FACTOR = 2^120
  // brings dp' within 2^-23 of the infinity's place, where an adder that lost
  // the infinity would leave a finite result, and p = 2^-8 keeps that finite
  // in dS.
  task automatic run_infinite_difference();
    pass_params_t params;
    attn_tb_pass  pass;
    logic [511:0] dout;
    logic [511:0] v;
    logic [7:0]   element;

    params = random_params(16, 12);
    params.factor = 32'h7B800000;
    pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    dout = '0;
    dout[7:0] = 8'h38;
    for (int position = 0; position < 12; position++) begin
      pass.model.set_row(position, '0, dout, 32'h41000000,
                         position % 2 == 0 ? 32'h7F800000 : 32'hFF800000);
    end
    for (int key = 0; key < 16; key++) begin
      element = e4m3_value(MIX_PLAIN);
      v = '0;
      v[7:0] = {1'(key % 2), element[6:0]};
      pass.set_key(key, e4m3_vector(MIX_PLAIN), v);
    end
    run_pass(pass);
  endtask

  // NaN, zeros, subnormals and extremes in every operand
  task automatic run_special();
    mix_t         mixed;
    mix_t         acc_mixed;
    pass_params_t params;
    attn_tb_pass  pass;
    logic [511:0] plus_max;
    logic [511:0] minus_max;
    logic [511:0] alternating;

    mixed = '{special: 10, subnormal: 10, nan: 2};
    acc_mixed = '{special: 10, subnormal: 15, nan: 3};
    params = random_params(8, 12);
    params.threshold = threshold_of_11(30);
    run_pass(new_pass(params, mixed, mixed, acc_mixed, '{special: 10, subnormal: 10, nan: 5}));

    // Products of 448 by 448 fill the dot-product range
    plus_max = {64{8'h7E}};
    minus_max = {64{8'hFE}};
    alternating = {32{16'h7EFE}};
    pass = plain_pass(4, 12);
    pass.set_key(0, plus_max, plus_max);
    pass.set_key(1, minus_max, plus_max);
    pass.set_key(2, alternating, minus_max);
    pass.set_row(3, plus_max, minus_max, 32'h4F000000, 32'h3F800000);
    pass.set_row(7, minus_max, plus_max, 32'hCF000000, 32'hBF800000);
    pass.set_row(8, alternating, plus_max, 32'h00000000, 32'h7F800000);
    run_pass(pass);

    // Scale that is NaN, infinite or subnormal, with unusual factors
    params = random_params(4, 12);
    params.scale = 32'h7FC00001;
    run_pass(new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN));
    params = random_params(4, 9);
    params.scale = 32'hFF800000;
    params.factor = 32'h7F800000;
    params.threshold = threshold_of_11(100);
    run_pass(new_pass(params, mixed, MIX_PLAIN, acc_mixed, MIX_PLAIN));
    params = random_params(4, 12);
    params.scale = 32'h00400000;
    params.factor = 32'h80000000;
    params.threshold = threshold_of_11(40);
    run_pass(new_pass(params, MIX_PLAIN, mixed, acc_mixed, mixed));

    // p near 2^120 overflows dS and p', and a factor of 2^120 overflows dp' - D
    params = random_params(4, 12);
    params.factor = 32'h44800000;
    pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    for (int position = 0; position < 12; position += 3) begin
      pass.set_row(position, pass.model.q[position], pass.model.dout[position], 32'hC2F00000,
                   32'hC9800000);
    end
    run_pass(pass);
    params = random_params(4, 12);
    params.factor = 32'h7B800000;
    pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    for (int position = 1; position < 12; position += 3) begin
      pass.set_row(position, pass.model.q[position], pass.model.dout[position], 32'h3F800000,
                   32'hFF400000);
    end
    run_pass(pass);

    // L of +0, -0 and subnormal
    pass = plain_pass(3, 12);
    pass.set_row(2, pass.model.q[2], pass.model.dout[2], 32'h00000000, 32'h3F000000);
    pass.set_row(5, pass.model.q[5], pass.model.dout[5], 32'h80000000, 32'h3F000000);
    pass.set_row(9, pass.model.q[9], pass.model.dout[9], 32'h00012345, 32'h3F000000);
    run_pass(pass);

    // Dot products that round at exact ties, and running values that carry in tile 0
    params = random_params(32, 12);
    params.scale = 32'h38000000;
    pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    pass.fill_rounding();
    run_pass(pass);
    pass = plain_pass(32, 12);
    pass.carry_running(0);
    run_pass(pass);

    // Sums of many significant bits, whose last bit of s can move p
    params = random_params(48, 12);
    params.scale = 32'h38000000;
    pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
    pass.fill_wide();
    run_pass(pass);

    // Hand-set operands on every position
    run_leading_ones();
    run_score_ties();
    run_gradient_rounding();
    run_infinite_difference();
    wait_idle("after the special passes");
  endtask

  // Rows below 12 flush subnormal running values as a row of zeros would
  task automatic run_rows();
    int   keys [4] = '{1, 2, 3, 5};
    int   rows [4] = '{1, 5, 11, 12};
    mix_t acc_mixed;
    acc_mixed = '{special: 10, subnormal: 50, nan: 0};
    foreach (keys[index]) begin
      run_pass(new_pass(random_params(keys[index], rows[index]), MIX_PLAIN, MIX_PLAIN, acc_mixed,
                        MIX_PLAIN));
      wait_idle("after a short pass");
    end
  endtask

  // Core reset alone while keys stream, while rows load, in the drain and for 1.2 ns at every beat
  task automatic run_core_reset();
    attn_tb_pass pass;
    logic [31:0] status;

    for (int stage = 0; stage < 3; stage++) begin
      pass = plain_pass(10, 12);
      program_pass(pass);
      start_pass(pass);
      case (stage)
        0:       wait_keys(pass, 16 * 4 + 3);
        1:       wait_queries(pass, 40);
        default: wait_keys(pass, pass.beats());
      endcase
      #((0.13 + 0.31 * stage) * period_ns * 1ns);
      core_reset_low();
      cfg_cycles(4);
      read_status(status);
      if (status[STATUS_CORE_RESET] !== 1'b1) begin
        fail($sformatf("STATUS %h during the core reset, CORE_RESET expected", status));
      end
      #(0.37ns);
      rst_n = 1'b1;
      read_status(status);
      wait_notice_clear("after a core reset");
      wait_idle("after a core reset");
      run_pass(edge_pass(3, 12, next_edge_threshold()));
      wait_idle("after the pass that follows a core reset");
    end

    // A core reset of 1.2 ns at each beat of a key, so the reset reaches every
    // tile while the last chunk of a key is in its dot-product pipeline
    for (int beat = 0; beat < 16; beat++) begin
      pass = plain_pass(6, 12);
      program_pass(pass);
      start_pass(pass);
      wait_keys(pass, 16 * 2 + beat);
      #(0.3 * period_ns * 1ns);
      core_reset_low();
      #(1.2ns);
      rst_n = 1'b1;
      clk_cycles(100);
      wait_notice_clear("after a 1.2 ns core reset");
      wait_idle("after a 1.2 ns core reset");
      run_pass(edge_pass(2, 12, next_edge_threshold()));
      wait_idle("after the pass that follows a 1.2 ns core reset");
    end
  endtask

  // START during a core reset, core resets at phases after START, short core resets and a
  // cfg_clk pause
  task automatic run_start_reset();
    attn_tb_pass pass;
    attn_tb_pass second;
    logic [31:0] status;
    real         phases [10] = '{0.0, 1.1, 2.5, 4.0, 6.3, 8.8, 11.0, 13.7, 16.2, 20.0};

    pass = edge_pass(4, 12, next_edge_threshold());
    program_pass(pass);
    #(0.4ns);
    core_reset_low();
    cfg_cycles(4);
    read_status(status);
    if (status[STATUS_CORE_RESET] !== 1'b1) begin
      fail($sformatf("STATUS %h during the core reset", status));
    end
    reg_write_word(ADDR_CONTROL, 32'd1);
    read_status(status);
    if (status[STATUS_PENDING] !== 1'b0 || status[STATUS_ERROR] !== 1'b0) begin
      fail($sformatf("STATUS %h after START during a core reset, no effect expected", status));
    end
    cfg_cycles(3);
    #(0.2ns);
    rst_n = 1'b1;
    wait_notice_clear("after START during a core reset");
    clk_cycles(300);
    wait_idle("after START during a core reset");
    run_pass(pass);

    // Whether the core took the request or not, no pass follows the reset
    foreach (phases[index]) begin
      pass = plain_pass(6, 12);
      program_pass(pass);
      passes.push_back(pass);
      fork
        reg_write_word(ADDR_CONTROL, 32'd1);
        begin
          @(request_taken);
          #(phases[index] * 1ns);
          core_reset_low();
        end
      join
      cfg_cycles(3);
      #(0.4ns);
      rst_n = 1'b1;
      wait_notice_clear($sformatf("after a core reset %0.1f ns after START", phases[index]));
      clk_cycles(300);
      wait_idle($sformatf("after a core reset %0.1f ns after START", phases[index]));
    end

    // A 2 ns core reset while a pass runs and another is pending
    pass = plain_pass(16, 12);
    second = plain_pass(4, 12);
    program_pass(pass);
    start_pass(pass);
    do begin
      read_status(status);
    end while (status[STATUS_PENDING] !== 1'b0);
    program_pass(second);
    start_pass(second);
    read_status(status);
    if (status[STATUS_PENDING] !== 1'b1) begin
      fail($sformatf("STATUS %h with a pass pending", status));
    end
    wait_keys(pass, 40);
    #(0.21ns);
    core_reset_low();
    #(2.0ns);
    rst_n = 1'b1;
    wait_notice_clear("after a 2 ns core reset");
    clk_cycles(300);
    wait_idle("after a 2 ns core reset");
    run_pass(edge_pass(3, 12, next_edge_threshold()));
    wait_idle("after the pass that follows a 2 ns core reset");

    // A 1.2 ns core reset just after a cfg_clk edge, over with a pending pass,
    // must still reach STATUS and drop that pass
    for (int attempt = 0; attempt < 2; attempt++) begin
      pass = plain_pass(16, 12);
      second = plain_pass(4, 12);
      program_pass(pass);
      start_pass(pass);
      do begin
        read_status(status);
      end while (status[STATUS_PENDING] !== 1'b0);
      program_pass(second);
      start_pass(second);
      wait_keys(pass, 30);
      @(posedge cfg_clk);
      #(0.5ns);
      core_reset_low();
      #(1.2ns);
      rst_n = 1'b1;
      clk_cycles(300);
      wait_notice_clear("after a 1.2 ns core reset with a pass pending");
      wait_idle("after a 1.2 ns core reset with a pass pending");
    end
    run_pass(edge_pass(3, 12, next_edge_threshold()));
    wait_idle("after the pass that follows the 1.2 ns core resets");

    // The request of a pass shorter than its handshake stays high after the
    // pass while cfg_clk pauses, and must not start it a second time
    pass = plain_pass(1, 1);
    program_pass(pass);
    passes.push_back(pass);
    reg_write_word(ADDR_CONTROL, 32'd1);
    cfg_pause_ns = 1200.0;
    wait_pass(pass);
    clk_cycles(500);
    cfg_cycles(20);
    wait_idle("after a pass started before a cfg_clk pause");
    run_pass(plain_pass(2, 12));
    wait_idle("after the pass that follows the cfg_clk pause");
  endtask

  // Configuration reset alone while a pass runs, with one pending, and against START
  task automatic run_cfg_reset();
    attn_tb_pass pass;
    attn_tb_pass second;
    logic [31:0] status;
    real         phases [9] = '{0.4, 5.0, 8.5, 9.3, 9.9, 10.3, 10.8, 11.8, 14.0};
    int          waited;

    pass = edge_pass(24, 12, next_edge_threshold());
    program_pass(pass);
    start_pass(pass);
    do begin
      read_status(status);
    end while (status[STATUS_PENDING] !== 1'b0);
    reg_write_word(ADDR_KEYS, 32'd0);
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_write_word(ADDR_KEYS, 32'(pass.params.keys));
    reg_expect(ADDR_STATUS, 32'h9, "STATUS after START with KEYS = 0 during a pass");
    wait_keys(pass, 100);

    // The reset arrives while an acknowledge is due, and a request waits over its release
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    @(request_taken);
    #(2.0ns);
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    cfg_cycles(3);
    #(4.1ns);
    cfg_rst_n = 1'b1;
    #(0.5ns);
    reg_req = 1'b1;
    reg_addr = ADDR_STATUS;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    status = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    if (status !== 32'h1) begin
      fail($sformatf("STATUS %h after the configuration reset, BUSY alone expected", status));
    end
    expect_parameters(pass, "after a configuration reset");
    wait_pass(pass);
    wait_idle("after the configuration reset mid-pass");

    // A pending pass behind a running one is dropped
    pass = edge_pass(16, 12, next_edge_threshold());
    second = plain_pass(4, 12);
    program_pass(pass);
    start_pass(pass);
    do begin
      read_status(status);
    end while (status[STATUS_PENDING] !== 1'b0);
    program_pass(second);
    start_pass(second);
    @(posedge cfg_clk);
    #(2.7ns);
    cfg_rst_n = 1'b0;
    void'(passes.pop_back());
    cfg_cycles(2);
    #(1.3ns);
    cfg_rst_n = 1'b1;
    cfg_cycles(6);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after dropping the pending pass");
    wait_pass(pass);
    clk_cycles(300);
    wait_idle("after the dropped pending pass");

    // START on an idle core runs or is dropped, and BUSY tells which
    foreach (phases[index]) begin
      pass = edge_pass(24, 12, next_edge_threshold());
      program_pass(pass);
      passes.push_back(pass);
      start_cut(phases[index]);
      cfg_cycles(2);
      #(2.2ns);
      cfg_rst_n = 1'b1;
      cfg_cycles(6);
      read_status(status);
      if (status[STATUS_PENDING] !== 1'b0 || status[STATUS_ERROR] !== 1'b0) begin
        fail($sformatf("STATUS %h after a configuration reset against START", status));
      end
      if (status[STATUS_BUSY] === 1'b1) begin
        wait_pass(pass);
      end
      else begin
        if (pass.query_taken != 0) begin
          fail($sformatf("BUSY low after the configuration reset, yet %0d query beats were taken",
                         pass.query_taken));
        end
        abandon_all();
      end
      if (status[STATUS_BUSY] === 1'b1) begin
        $display("configuration reset %0.1f ns after START: the pass ran", phases[index]);
      end
      else begin
        $display("configuration reset %0.1f ns after START: the pass was dropped", phases[index]);
      end
      clk_cycles(200);
      wait_idle("after the configuration reset against START");
    end

    // Configuration reset alone on an idle block, then a pass on the keep
    // rule's edge written and started afresh
    for (int attempt = 0; attempt < 2; attempt++) begin
      @(posedge cfg_clk);
      #(3.1ns);
      cfg_rst_n = 1'b0;
      cfg_cycles(2);
      #(1.9ns);
      cfg_rst_n = 1'b1;
      cfg_cycles(6);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after a configuration reset of an idle block");
      run_pass(edge_pass(4, 12, next_edge_threshold()));
      wait_idle("after the pass that follows a configuration reset of an idle block");
    end
  endtask

  // Register outcomes one by one
  task automatic run_registers();
    attn_tb_pass pass;
    attn_tb_pass second;
    logic [31:0] status;
    logic [11:0] unlisted [5] = '{12'h00C, 12'h038, 12'h040, 12'h400, 12'hFFC};
    int          bad_rows [3] = '{0, 13, 15};

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after reset");

    // Field widths and address bits 1:0
    reg_write_word(ADDR_KEYS, 32'hFFFF_FFFF);
    reg_expect(ADDR_KEYS, 32'h0000_FFFF, "KEYS width");
    reg_write_word(ADDR_ROWS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ROWS, 32'h0000_000F, "ROWS width");
    reg_write_word(ADDR_SCALE, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCALE, 32'hFFFF_FFFF, "SCALE width");
    reg_write_word(ADDR_FACTOR, 32'hFFFF_FFFF);
    reg_expect(ADDR_FACTOR, 32'hFFFF_FFFF, "DROP_FACTOR width");
    reg_write_word(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ADDR_THRESHOLD, 32'h0000_00FF, "DROP_THRESHOLD width");
    reg_write_word(ADDR_SEED_LO, 32'hFFFF_FFFF);
    reg_expect(ADDR_SEED_LO, 32'hFFFF_FFFF, "SEED_LO width");
    reg_write_word(ADDR_SEED_HI, 32'hFFFF_FFFF);
    reg_expect(ADDR_SEED_HI, 32'hFFFF_FFFF, "SEED_HI width");
    reg_write_word(ADDR_HEAD, 32'hFFFF_FFFF);
    reg_expect(ADDR_HEAD, 32'h0000_7FFF, "HEAD width");
    reg_write_word(ADDR_ROW_BASE, 32'hFFFF_FFFF);
    reg_expect(ADDR_ROW_BASE, 32'h0000_FFFF, "ROW_BASE width");
    reg_write_word(ADDR_KEY_BASE, 32'hFFFF_FFFF);
    reg_expect(ADDR_KEY_BASE, 32'hFFFF_FFF8, "KEY_BASE width");
    reg_write_word(ADDR_KEYS | 12'h1, 32'h0000_1234);
    reg_expect(ADDR_KEYS | 12'h2, 32'h0000_1234, "KEYS through address bits 1:0");

    // Unlisted addresses read zero and take writes without error
    pass = plain_pass(3, 4);
    program_pass(pass);
    foreach (unlisted[index]) begin
      reg_write_word(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'd0, $sformatf("unlisted address %h", unlisted[index]));
    end
    reg_expect(ADDR_STATUS, 32'd0, "STATUS after unlisted accesses");
    expect_parameters(pass, "after unlisted writes");

    // START with KEYS = 0, ROWS = 0 or ROWS above 12, and ERROR cleared by writing 1
    reg_write_word(ADDR_KEYS, 32'd0);
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_STATUS, 32'h8, "STATUS after START with KEYS = 0");
    reg_write_word(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h8, "STATUS after writing zero to it");
    reg_write_word(ADDR_STATUS, 32'h8);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing ERROR");
    reg_write_word(ADDR_KEYS, 32'd3);
    foreach (bad_rows[index]) begin
      reg_write_word(ADDR_ROWS, 32'(bad_rows[index]));
      reg_write_word(ADDR_CONTROL, 32'd1);
      reg_expect(ADDR_STATUS, 32'h8, $sformatf("STATUS after START with ROWS = %0d",
                                              bad_rows[index]));
      reg_write_word(ADDR_STATUS, 32'h8);
    end
    reg_write_word(ADDR_CONTROL, 32'd0);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing zero to CONTROL");
    clk_cycles(200);

    // START and parameter writes while a pass runs and while one is pending
    pass = plain_pass(128, 12);
    second = plain_pass(5, 7);
    program_pass(pass);
    start_pass(pass);
    do begin
      read_status(status);
      if (status[STATUS_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %h while a pass is pending or running", status));
      end
    end while (status[STATUS_PENDING] !== 1'b0);
    program_pass(second);
    start_pass(second);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS with one pass running and one pending");
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_STATUS, 32'hB, "STATUS after START while PENDING");
    reg_write_word(ADDR_STATUS, 32'h8);
    reg_write_word(ADDR_KEYS, 32'd77);
    reg_expect(ADDR_STATUS, 32'hB, "STATUS after a parameter write while PENDING");
    reg_write_word(ADDR_STATUS, 32'h8);
    reg_write_word(ADDR_SCALE, 32'h3F800000);
    reg_write_word(ADDR_KEY_BASE, 32'h0000_0100);
    reg_expect(ADDR_STATUS, 32'hB, "STATUS after parameter writes while PENDING");
    expect_parameters(second, "after writes while PENDING");
    reg_write_word(ADDR_STATUS, 32'h8);
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after clearing ERROR with a pass pending");
    wait_pass(pass);
    wait_pass(second);
    wait_idle("after the queued pass");

    // START while CORE_RESET reads 1 has no effect, whatever KEYS holds
    reg_write_word(ADDR_KEYS, 32'd0);
    #(0.3ns);
    core_reset_low();
    cfg_cycles(4);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS during a core reset");
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after START with KEYS = 0 during a core reset");
    reg_write_word(ADDR_KEYS, 32'd2);
    reg_write_word(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after START during a core reset");
    reg_expect(ADDR_KEYS, 32'd2, "KEYS written during a core reset");
    #(0.3ns);
    rst_n = 1'b1;
    wait_notice_clear("after the core reset of the register run");
    clk_cycles(300);
    wait_idle("after START during a core reset");
    run_pass(plain_pass(3, 3));
    wait_idle("after the last register pass");
  endtask

  // Passes after every tile has gated its clock, and a core reset after idling
  task automatic run_idle();
    run_pass(plain_pass(4, 12));
    wait_idle("after the first pass");
    gates_stop(last_done.end_cycle, 600, "after the first pass");
    run_pass(plain_pass(4, 12));
    wait_idle("after the pass that follows idling");
    gates_stop(last_done.end_cycle, 600, "after the second pass");
    #(0.29ns);
    core_reset_low();
    clk_cycles(30);
    #(0.11ns);
    rst_n = 1'b1;
    wait_notice_clear("after a core reset of an idle block");
    wait_idle("after a core reset of an idle block");
    gates_stop(release_edge, 200, "after a core reset of an idle block");
    run_pass(edge_pass(4, 12, next_edge_threshold()));
    wait_idle("after the pass that follows a core reset of an idle block");
    gates_stop(last_done.end_cycle, 200, "after the last pass");
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  // The order watch is bound to the tile, so it is absent where the design
  // is one flattened module, which still shows its gate cells
  function automatic void check_order();
    if (!probes_present) begin
      $display("dS order not watched: the probes are not compiled in");
      return;
    end
    if (order_watches == 0 && gate_watches >= TILES) begin
      $display("dS order not watched: the design holds no attn_tile instance");
      return;
    end
    checks++;
    if (order_watches != TILES) begin
      fail($sformatf("dS order watched at %0d tiles, %0d expected", order_watches, TILES));
    end
    else if (order_values == 0) begin
      fail("dS order watched, yet no dS value left a tile");
    end
    if (order_errors > 0) begin
      fail($sformatf("%0d dS values out of the row's order, the first at %s", order_errors,
                     order_first));
    end
    $display("dS order: %0d values at %0d tiles, %0d to %0d cycles behind the previous position",
             order_values, order_watches, order_gap_min, order_gap_max);
  endfunction

  function automatic void finish_run();
    if (errors == 0 && passes.size() != 0) begin
      fail($sformatf("%0d passes still expected at the end", passes.size()));
    end
    check_order();
    $display("%s", edge_summary());
    $display("keep rule: %0d passes checked on both sides of the edge", edge_passes);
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
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_both();
    case (test_name)
      "workload":    begin deadline_ns = 40000.0; run_workload(); end
      "stall":       begin deadline_ns = 20000.0; run_stall(); end
      "dropout":     begin deadline_ns = 80000.0; run_dropout(); end
      "special":     begin deadline_ns = 40000.0; run_special(); end
      "rows":        begin deadline_ns = 20000.0; run_rows(); end
      "core_reset":  begin deadline_ns = 60000.0; run_core_reset(); end
      "start_reset": begin deadline_ns = 60000.0; run_start_reset(); end
      "cfg_reset":   begin deadline_ns = 60000.0; run_cfg_reset(); end
      "registers":   begin deadline_ns = 40000.0; run_registers(); end
      "idle":        begin deadline_ns = 20000.0; run_idle(); end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
