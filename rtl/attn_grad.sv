// =============================================================================
// attn_grad.sv      Attention-gradient block, control top and tile row
// =============================================================================

module attn_grad
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // Key stream
  input  logic         key_in_valid,
  output logic         key_in_ready,
  input  logic [63:0]  key_in_kv,
  input  logic [127:0] key_in_acc,
  output logic         key_out_valid,
  output logic [63:0]  key_out_kv,
  output logic [127:0] key_out_acc,

  // Query load
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [63:0]  query_data,

  // dS output
  output logic         ds_valid,
  output logic [31:0]  ds_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_cfg_in,
  output logic         scan_cfg_out
);

  // Resets
  logic         core_rst_n;
  logic         cfg_rst_sync_n;
  logic         rst;

  // Crossing
  logic         request;
  logic         notice_ack;
  logic         core_ack;
  logic         core_notice;
  logic         core_notice_request;

  // Parameters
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

  // Sequencing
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

  // Tile control chain
  logic         tile_reset;

  // Tile row, index i is the west side of tile i
  logic [63:0]  chain_kv        [TILES+1];
  logic [127:0] chain_acc       [TILES+1];
  logic         chain_kv_valid  [TILES+1];
  logic         chain_acc_valid [TILES+1];
  logic         chain_load      [TILES+1];
  logic         chain_wake      [TILES+1];
  logic         chain_reset     [TILES+1];
  logic [3:0]   chain_position  [TILES+1];
  logic         chain_scan_en   [TILES+1];
  logic         chain_test_mode [TILES+1];
  logic [7:0]   chain_scan      [TILES+1];
  logic         chain_ds_valid  [TILES+1];
  logic [15:0]  chain_ds_data   [TILES+1];
  logic [3:0]   chain_ds_tag    [TILES+1];

  // ===========================================================================
  // Resets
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

  // ===========================================================================
  // Register file and START crossing
  // ===========================================================================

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
    .core_busy           (busy),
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
  // Pass control and clock gate
  // ===========================================================================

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
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ===========================================================================
  // Query load and port register into tile 0
  // ===========================================================================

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
    .kin_kv         (chain_kv[0]),
    .kin_acc        (chain_acc[0]),
    .kin_kv_valid   (chain_kv_valid[0]),
    .kin_acc_valid  (chain_acc_valid[0]),
    .kin_load       (chain_load[0])
  );

  // ===========================================================================
  // dS collector
  // ===========================================================================

  attn_ds_collector u_collector (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (start),
    .keys       (keys),
    .done       (ds_done),
    .dsin_valid (chain_ds_valid[0]),
    .dsin_data  (chain_ds_data[0]),
    .dsin_tag   (chain_ds_tag[0]),
    .ds_valid   (ds_valid),
    .ds_data    (ds_data)
  );

  // ===========================================================================
  // Tile control chain
  // ===========================================================================

  always_ff @(posedge clk) begin
    tile_reset <= rst;
  end

  // A tile registers its gate enable, so wake must reach tile 0 at least a
  // cycle ahead of the first parameter word. busy is set at the take edge,
  // two edges before that word enters the port register.
  assign chain_wake[0]      = busy;
  assign chain_reset[0]     = tile_reset;
  assign chain_position[0]  = '0;
  assign chain_scan_en[0]   = scan_en;
  assign chain_test_mode[0] = test_mode;
  assign chain_scan[0]      = scan_in;

  assign chain_ds_valid[TILES] = 1'b0;
  assign chain_ds_data[TILES]  = '0;
  assign chain_ds_tag[TILES]   = '0;

  // ===========================================================================
  // Tile row
  // ===========================================================================

  for (genvar i = 0; i < TILES; i++) begin : g_tile
    attn_tile u_tile (
      .clk            (clk),
      .kin_kv         (chain_kv[i]),
      .kin_acc        (chain_acc[i]),
      .kin_kv_valid   (chain_kv_valid[i]),
      .kin_acc_valid  (chain_acc_valid[i]),
      .kin_load       (chain_load[i]),
      .kin_wake       (chain_wake[i]),
      .kin_reset      (chain_reset[i]),
      .kin_position   (chain_position[i]),
      .kout_kv        (chain_kv[i+1]),
      .kout_acc       (chain_acc[i+1]),
      .kout_kv_valid  (chain_kv_valid[i+1]),
      .kout_acc_valid (chain_acc_valid[i+1]),
      .kout_load      (chain_load[i+1]),
      .kout_wake      (chain_wake[i+1]),
      .kout_reset     (chain_reset[i+1]),
      .kout_position  (chain_position[i+1]),
      .dsin_valid     (chain_ds_valid[i+1]),
      .dsin_data      (chain_ds_data[i+1]),
      .dsin_tag       (chain_ds_tag[i+1]),
      .dsout_valid    (chain_ds_valid[i]),
      .dsout_data     (chain_ds_data[i]),
      .dsout_tag      (chain_ds_tag[i]),
      .scan_en        (chain_scan_en[i]),
      .test_mode      (chain_test_mode[i]),
      .scan_en_out    (chain_scan_en[i+1]),
      .test_mode_out  (chain_test_mode[i+1]),
      .scan_in        (chain_scan[i]),
      .scan_out       (chain_scan[i+1])
    );
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign key_out_valid = (chain_kv_valid[TILES] | chain_acc_valid[TILES]) & ~chain_load[TILES];
  assign key_out_kv    = chain_kv[TILES];
  assign key_out_acc   = chain_acc[TILES];

  // Scan chains are stitched by the flow; the configuration chain input is
  // read only after insertion.
  assign scan_out     = chain_scan[TILES];
  assign scan_cfg_out = 1'b0;

endmodule
