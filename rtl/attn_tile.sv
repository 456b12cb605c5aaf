// =============================================================================
// attn_tile.sv      One query row of the attention-gradient block
// =============================================================================

module attn_tile
  import attn_pkg::*;
(
  input  logic         clk,

  // Key stream and chains from the west
  input  logic [63:0]  kin_kv,
  input  logic [127:0] kin_acc,
  input  logic         kin_kv_valid,
  input  logic         kin_acc_valid,
  input  logic         kin_load,
  input  logic         kin_wake,
  input  logic         kin_reset,
  input  logic [3:0]   kin_position,

  // Key stream and chains to the east
  output logic [63:0]  kout_kv,
  output logic [127:0] kout_acc,
  output logic         kout_kv_valid,
  output logic         kout_acc_valid,
  output logic         kout_load,
  output logic         kout_wake,
  output logic         kout_reset,
  output logic [3:0]   kout_position,

  // dS chain
  input  logic         dsin_valid,
  input  logic [15:0]  dsin_data,
  input  logic [3:0]   dsin_tag,
  output logic         dsout_valid,
  output logic [15:0]  dsout_data,
  output logic [3:0]   dsout_tag,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  output logic         scan_en_out,
  output logic         test_mode_out,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Always-on branch
  logic         rst;
  logic [3:0]   position;
  logic         gate_enable;
  logic         gated_clk;
  logic         tile_busy;

  // Stream registers
  logic [63:0]  in_kv;
  logic [127:0] in_acc;
  logic         in_load;
  logic         in_dot_beat;
  logic         in_acc_beat;
  logic         in_second;
  logic [63:0]  load_word;
  logic         stream_occupied;

  // Control
  logic [3:0]   param_write;
  logic [16:0]  row_write;
  logic [3:0]   chunk;
  logic         row_enable;
  logic         generator_start;
  logic         mask_next;
  logic         keep;
  logic         queue_pop;
  logic         queue_nonempty;

  // Operands
  logic [31:0]  scale;
  logic [31:0]  factor;
  logic [31:0]  seed_lo;
  logic [31:0]  seed_hi;
  logic [14:0]  head;
  logic [15:0]  row;
  logic [31:0]  key_base;
  logic [7:0]   threshold;
  logic [3:0]   rows;
  logic [511:0] q_row;
  logic [511:0] do_row;
  logic [31:0]  l_value;
  logic [31:0]  d_value;

  // Results
  logic         score_valid;
  logic [31:0]  score_s;
  logic [31:0]  score_dp;
  logic         result_valid;
  logic [15:0]  result_ds;
  logic [15:0]  result_pp;
  logic [15:0]  lane_ds;
  logic [15:0]  lane_pp;
  logic [7:0]   mask_draw;
  logic [63:0]  round_draws;
  logic [127:0] lane_acc;

  // Test feedthroughs, scan is inserted later
  assign scan_en_out   = scan_en;
  assign test_mode_out = test_mode;
  assign scan_out      = '0;

  // ===========================================================================
  // Always-on branch and root gate
  // ===========================================================================

  attn_always_on u_always_on (
    .clk           (clk),
    .kin_wake      (kin_wake),
    .kin_reset     (kin_reset),
    .kin_position  (kin_position),
    .kout_wake     (kout_wake),
    .kout_reset    (kout_reset),
    .kout_position (kout_position),
    .rst           (rst),
    .position      (position),
    .kin_active    (kin_kv_valid | kin_acc_valid | kin_load),
    .tile_busy     (tile_busy),
    .gate_enable   (gate_enable),
    .result_valid  (result_valid),
    .result_ds     (result_ds),
    .dsin_valid    (dsin_valid),
    .dsin_data     (dsin_data),
    .dsin_tag      (dsin_tag),
    .dsout_valid   (dsout_valid),
    .dsout_data    (dsout_data),
    .dsout_tag     (dsout_tag)
  );

  attn_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ===========================================================================
  // Stream, control and operands
  // ===========================================================================

  attn_stream_regs u_stream (
    .clk            (gated_clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .kin_kv         (kin_kv),
    .kin_acc        (kin_acc),
    .kin_kv_valid   (kin_kv_valid),
    .kin_acc_valid  (kin_acc_valid),
    .kin_load       (kin_load),
    .in_kv          (in_kv),
    .in_acc         (in_acc),
    .in_load        (in_load),
    .in_dot_beat    (in_dot_beat),
    .in_acc_beat    (in_acc_beat),
    .in_second      (in_second),
    .load_word      (load_word),
    .lane_acc       (lane_acc),
    .kout_kv        (kout_kv),
    .kout_acc       (kout_acc),
    .kout_kv_valid  (kout_kv_valid),
    .kout_acc_valid (kout_acc_valid),
    .kout_load      (kout_load),
    .occupied       (stream_occupied)
  );

  attn_tile_ctrl u_ctrl (
    .clk             (gated_clk),
    .rst             (rst),
    .position        (position),
    .in_load         (in_load),
    .in_address      (in_acc[11:0]),
    .in_dot_beat     (in_dot_beat),
    .in_acc_beat     (in_acc_beat),
    .in_second       (in_second),
    .param_write     (param_write),
    .row_write       (row_write),
    .rows            (rows),
    .threshold       (threshold),
    .chunk           (chunk),
    .row_enable      (row_enable),
    .generator_start (generator_start),
    .mask_draw       (mask_draw),
    .mask_next       (mask_next),
    .score_valid     (score_valid),
    .keep            (keep),
    .result_valid    (result_valid),
    .queue_pop       (queue_pop),
    .queue_nonempty  (queue_nonempty),
    .stream_occupied (stream_occupied),
    .busy            (tile_busy)
  );

  attn_operand_store u_store (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .word        (load_word),
    .position    (position),
    .param_write (param_write),
    .row_write   (row_write),
    .scale       (scale),
    .factor      (factor),
    .seed_lo     (seed_lo),
    .seed_hi     (seed_hi),
    .head        (head),
    .row         (row),
    .key_base    (key_base),
    .threshold   (threshold),
    .rows        (rows),
    .q_row       (q_row),
    .do_row      (do_row),
    .l_value     (l_value),
    .d_value     (d_value)
  );

  // ===========================================================================
  // Scores and dS
  // ===========================================================================

  attn_dot_lanes #(
    .LANES (LANES)
  ) u_dot (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (in_dot_beat),
    .in_chunk  (chunk),
    .in_kv     (in_kv),
    .q_row     (q_row),
    .do_row    (do_row),
    .out_valid (score_valid),
    .out_s     (score_s),
    .out_dp    (score_dp)
  );

  attn_mask_gen u_mask (
    .clk       (gated_clk),
    .scan_en   (scan_en),
    .rst       (rst),
    .start     (generator_start),
    .seed_lo   (seed_lo),
    .seed_hi   (seed_hi),
    .key_base  (key_base),
    .head      (head),
    .row       (row),
    .next      (mask_next),
    .ready     (),
    .draw      (mask_draw)
  );

  attn_scalar_unit u_scalar (
    .clk       (gated_clk),
    .scan_en   (scan_en),
    .rst       (rst),
    .in_valid  (score_valid),
    .in_s      (score_s),
    .in_dp     (score_dp),
    .in_keep   (keep),
    .in_enable (row_enable),
    .scale     (scale),
    .factor    (factor),
    .l_value   (l_value),
    .d_value   (d_value),
    .out_valid (result_valid),
    .out_ds    (result_ds),
    .out_pp    (result_pp)
  );

  attn_result_queue #(
    .DEPTH (3),
    .WIDTH (32)
  ) u_queue (
    .clk       (gated_clk),
    .rst       (rst),
    .push      (result_valid),
    .push_data ({result_pp, result_ds}),
    .pop       (queue_pop),
    .head      ({lane_pp, lane_ds}),
    .nonempty  (queue_nonempty)
  );

  // ===========================================================================
  // dK and dV
  // ===========================================================================

  attn_round_gen #(
    .LANES (LANES)
  ) u_round (
    .clk       (gated_clk),
    .scan_en   (scan_en),
    .rst       (rst),
    .start     (generator_start),
    .seed_lo   (seed_lo),
    .seed_hi   (seed_hi),
    .key_base  (key_base),
    .head      (head),
    .row       (row),
    .take      (in_acc_beat),
    .ready     (),
    .draws     (round_draws)
  );

  attn_accum_lanes #(
    .LANES (LANES)
  ) u_accum (
    .clk        (gated_clk),
    .in_valid   (in_acc_beat),
    .in_second  (in_second),
    .in_chunk   (chunk),
    .in_acc     (in_acc),
    .draws      (round_draws),
    .ds         (lane_ds),
    .pp         (lane_pp),
    .row_enable (row_enable),
    .q_row      (q_row),
    .do_row     (do_row),
    .out_acc    (lane_acc)
  );

endmodule
