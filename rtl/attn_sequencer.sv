// =============================================================================
// attn_sequencer.sv      Pass state, key beat count and drain
// =============================================================================

module attn_sequencer
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_sync_n,

  // Start handshake
  input  logic        take,
  output logic        start,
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

  logic                             rst;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle;
  logic                             settled;
  logic                             key_closed;
  logic                             key_phase;
  logic                             key_phase_next;
  logic                             key_last;
  logic                             key_end;
  logic                             key_done;
  logic [3:0]                       chunk;
  logic                             slot_end;
  logic                             kv_on;
  logic                             kv_slot_done;
  logic [7:0]                       key_slots_low;
  logic [7:0]                       key_slots_high;
  logic                             key_slots_borrow;
  logic [1:0]                       lead_slots;
  logic [1:0]                       tail_slots;
  logic                             drain_phase;
  logic [DRAIN_BITS-1:0]            drain;
  logic                             pass_end;

  assign rst = ~rst_sync_n;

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

  // The pass datapath starts, and copies the parameters, one edge after the
  // take, which keeps the handshake logic off its wide fan-out. The request
  // is still held then.
  always_ff @(posedge clk) begin
    if (rst)
      start <= 1'b0;
    else
      start <= take;
  end

  // The gate opens with busy, in time for the start edge, and stays open
  // during the reset so that every gated register sees it.
  assign gate_enable = rst | busy;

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
  // the k/v slots from the current one on, tail_slots the slots after them.
  // key_in_valid arrives late in the cycle, so it only selects among values
  // formed from registers, and key_slots counts down a cycle after the slot
  // ends.
  assign key_accept    = key_in_valid & key_ready;
  assign key_kv_valid  = kv_on;
  assign key_acc_valid = &lead_slots;
  assign key_end       = key_accept & key_last;

  assign key_phase_next = load_done | (key_phase & ~key_end);

  always_ff @(posedge gated_clk) begin
    if (rst)
      key_phase <= 1'b0;
    else
      key_phase <= key_phase_next;
  end

  // The asynchronous assertion of the reset closes the port at once. The
  // register holds the inverse, so the flip-flop's inverting output drives
  // key_in_ready without a further gate, and key_phase carries the load.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      key_closed <= 1'b1;
    else
      key_closed <= ~(key_phase_next & pace_next);
  end

  assign key_ready = ~key_closed;

  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      chunk      <= '0;
      lead_slots <= '0;
      tail_slots <= '0;
    end else if (key_accept) begin
      chunk <= chunk + 1'b1;
      if (slot_end) begin
        if (!key_acc_valid)
          lead_slots <= lead_slots + 1'b1;
        if (!kv_on)
          tail_slots <= tail_slots + 1'b1;
      end
    end
  end

  // slot_end and key_last mark the last beat of a slot and of the pass
  // ahead of its arrival
  always_ff @(posedge gated_clk) begin
    if (rst | start) begin
      slot_end <= 1'b0;
      key_last <= 1'b0;
    end else if (key_accept) begin
      slot_end <= chunk == 4'd14;
      key_last <= ~kv_on & (tail_slots == 2'd2) & (chunk == 4'd14);
    end
  end

  // KEYS is at least 1, which the register file checks at START.
  always_ff @(posedge gated_clk) begin
    if (rst | start)
      kv_on <= 1'b1;
    else if (key_accept & slot_end & kv_on)
      kv_on <= {key_slots_high, key_slots_low} != 16'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      kv_slot_done <= 1'b0;
    else
      kv_slot_done <= key_accept & slot_end & kv_on;
  end

  // The high byte takes the low byte's borrow a cycle later, well before the
  // next slot ends. A borrowing low byte reads 0xFF meanwhile, so the count
  // never shows 1 early.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      key_slots_low  <= keys[7:0];
      key_slots_high <= keys[15:8];
    end else begin
      if (kv_slot_done)
        key_slots_low <= key_slots_low - 1'b1;
      if (key_slots_borrow)
        key_slots_high <= key_slots_high - 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | start)
      key_slots_borrow <= 1'b0;
    else
      key_slots_borrow <= kv_slot_done & (key_slots_low == '0);
  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  // The last beat leaves tile 11 after BLOCK_LATENCY edges, counted from
  // the registered end of the key phase. The pass also waits for the
  // collector's last dS beat.
  always_ff @(posedge gated_clk) begin
    if (rst)
      key_done <= 1'b0;
    else
      key_done <= key_end;
  end

  always_ff @(posedge gated_clk) begin
    if (rst | start)
      drain_phase <= 1'b0;
    else if (key_done)
      drain_phase <= 1'b1;
    else if (pass_end)
      drain_phase <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (key_done)
      drain <= DRAIN_BITS'(BLOCK_LATENCY - 1);
    else if (drain != '0)
      drain <= drain - 1'b1;
  end

  assign pass_end = drain_phase & (drain == '0) & ds_done;

endmodule
