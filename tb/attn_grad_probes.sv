// =============================================================================
// attn_grad_probes.sv      Block testbench probes bound inside the design
// =============================================================================

// Marks that the probes were compiled in, so that a probe that finds
// nothing to bind to fails instead of passing unseen
module attn_probe_mark;

  import attn_grad_probe_pkg::*;

  initial probes_present = 1'b1;

endmodule

// The gate cell keeps its instance in every view the bench runs on, the
// flattened RTL and the netlists' tile models included, so the watch is
// bound to the cell and not to a net of the tile.
module attn_gate_watch (
  input logic GCLK
);

  import attn_grad_probe_pkg::*;

  initial gate_watches++;

  always @(posedge GCLK) begin
    gated_edge_ns = $realtime / 1ns;
    if (gates_quiet) begin
      quiet_edges++;
      if (quiet_gate == "") begin
        quiet_gate = $sformatf("%m");
        quiet_gate_ns = $realtime / 1ns;
      end
    end
  end

endmodule

// Each position's value of a key leaves a tile westward ahead of the next
// position's, so the dS collector never sees position 3 last. The gap is
// six cycles, less where a value waited for a free slot. Keys are at least
// 16 cycles apart, so a position has one value waiting at most.
module attn_ds_order_watch (
  input logic       clk,
  input logic       kin_reset,
  input logic       kout_reset,
  input logic [3:0] kin_position,
  input logic       dsout_valid,
  input logic [3:0] dsout_tag
);

  import attn_grad_probe_pkg::*;

  localparam int TILES = attn_pkg::TILES;

  bit     armed = 1'b0;
  int     reset_edges = 0;
  longint edges = 0;
  longint arrival [TILES];
  bit     waiting [TILES];

  initial order_watches++;

  // Nothing is judged before a reset of 16 edges has reached the tile.
  // From a random start the reset chain holds random bits for up to 14
  // edges, and a shorter first reset would arm the watch on them.
  always @(posedge clk) begin
    int     tag;
    int     first;
    longint gap;
    edges++;
    if (kin_reset === 1'b1 || kout_reset === 1'b1) begin
      reset_edges++;
      armed = armed || reset_edges >= 16;
      waiting = '{default: 1'b0};
    end
    else if (!armed) begin
      reset_edges = 0;
    end
    else if (dsout_valid === 1'b1) begin
      tag = int'(dsout_tag);
      first = int'(kin_position);
      order_values++;
      if (tag < first || tag >= TILES) begin
        order_fail($sformatf("%m: tag %0d at position %0d", tag, first));
      end
      else begin
        if (tag > first && !waiting[tag - 1]) begin
          order_fail($sformatf("%m: position %0d ahead of position %0d for its key", tag,
                               tag - 1));
        end
        else if (tag > first) begin
          waiting[tag - 1] = 1'b0;
          gap = edges - arrival[tag - 1];
          order_gap_min = gap < order_gap_min ? gap : order_gap_min;
          order_gap_max = gap > order_gap_max ? gap : order_gap_max;
        end
        if (tag < TILES - 1 && waiting[tag]) begin
          order_fail($sformatf("%m: position %0d twice before position %0d", tag, tag + 1));
        end
        arrival[tag] = edges;
        waiting[tag] = tag < TILES - 1;
      end
    end
  end

endmodule

bind attn_grad attn_probe_mark u_probe_mark ();

bind ICGx1_ASAP7_75t_R attn_gate_watch u_gate_watch (.GCLK(GCLK));

bind attn_tile attn_ds_order_watch u_ds_order_watch (
  .clk          (clk),
  .kin_reset    (kin_reset),
  .kout_reset   (kout_reset),
  .kin_position (kin_position),
  .dsout_valid  (dsout_valid),
  .dsout_tag    (dsout_tag)
);
