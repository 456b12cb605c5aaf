// =============================================================================
// attn_sequencer.sv      Pass state, key beat count and drain
// =============================================================================

module attn_sequencer
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

  // Start handshake
  input  logic        take,
  output logic        idle,
  output logic        busy,
  output logic        gate_enable,
  input  logic [15:0] keys,

  // Beat pacing
  output logic        pace,
  output logic        pace_next,

  // Query loader
  input  logic        load_done,

  // Key stream
  input  logic        key_in_valid,
  output logic        key_ready,
  output logic        key_accept,
  output logic        key_kv_valid,
  output logic        key_acc_valid,

  // dS collector
  input  logic        ds_done
);

  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_BITS    = $clog2(BLOCK_LATENCY + 1);

  logic [$clog2(SETTLE_CYCLES)-1:0] settle;
  logic                             settled;
  logic                             key_phase;
  logic                             key_phase_next;
  logic                             key_last;
  logic                             key_end;
  logic [3:0]                       chunk;
  logic [15:0]                      key_slots;
  logic [1:0]                       lead_slots;
  logic [1:0]                       tail_slots;
  logic                             drain_phase;
  logic [DRAIN_BITS-1:0]            drain;
  logic                             pass_end;

  // ===========================================================================
  // Free-running control
  // ===========================================================================

  // No pass starts until the reset has reached the last tile.
  always_ff @(posedge clk) begin
    if (rst)
      settle <= '0;
    else if (!settled)
      settle <= settle + 1'b1;
  end

  assign settled = &settle;
  assign idle    = ~busy & settled;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (take)
      busy <= 1'b1;
    else if (pass_end)
      busy <= 1'b0;
  end

  // The gate opens at the take edge, which copies the parameters, and stays
  // open during the reset so that every gated register sees it.
  assign gate_enable = rst | take | busy;

  // ===========================================================================
  // Beat pacing
  // ===========================================================================

  // At fewer than four lanes a tile takes a beat every second cycle.
  if (LANES >= 4) begin : g_full_rate
    assign pace      = 1'b1;
    assign pace_next = 1'b1;
  end else begin : g_half_rate
    always_ff @(posedge gated_clk) begin
      if (rst)
        pace <= 1'b0;
      else
        pace <= pace_next;
    end

    assign pace_next = ~pace;
  end

  // ===========================================================================
  // Key phase
  // ===========================================================================

  // Slot j carries k/v while j < N and dK/dV while j >= 3. key_slots counts
  // the k/v slots still to come, tail_slots the slots after them.
  assign key_accept    = key_in_valid & key_ready;
  assign key_kv_valid  = key_slots != '0;
  assign key_acc_valid = &lead_slots;
  assign key_last      = ~key_kv_valid & (tail_slots == 2'd2) & (&chunk);
  assign key_end       = key_accept & key_last;

  assign key_phase_next = load_done | (key_phase & ~key_end);

  if (LANES >= 4) begin : g_key_full_rate
    assign key_phase = key_ready;
  end else begin : g_key_half_rate
    always_ff @(posedge gated_clk) begin
      if (rst)
        key_phase <= 1'b0;
      else
        key_phase <= key_phase_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      key_ready <= 1'b0;
    else
      key_ready <= key_phase_next & pace_next;
  end

  always_ff @(posedge gated_clk) begin
    if (rst | take) begin
      chunk      <= '0;
      lead_slots <= '0;
      tail_slots <= '0;
    end else if (key_accept) begin
      chunk <= chunk + 1'b1;
      if (&chunk) begin
        if (!key_acc_valid)
          lead_slots <= lead_slots + 1'b1;
        if (!key_kv_valid)
          tail_slots <= tail_slots + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take)
      key_slots <= keys;
    else if (key_accept & (&chunk) & key_kv_valid)
      key_slots <= key_slots - 1'b1;
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  // The last beat leaves tile 11 after BLOCK_LATENCY edges, and the pass
  // also waits for the collector's last dS beat.
  always_ff @(posedge gated_clk) begin
    if (rst | take)
      drain_phase <= 1'b0;
    else if (key_end)
      drain_phase <= 1'b1;
    else if (pass_end)
      drain_phase <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (key_end)
      drain <= DRAIN_BITS'(BLOCK_LATENCY);
    else if (drain != '0)
      drain <= drain - 1'b1;
  end

  assign pass_end = drain_phase & (drain == '0) & ds_done;

endmodule
