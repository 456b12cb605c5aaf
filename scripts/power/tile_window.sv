// =============================================================================
// tile_window.sv      Tile testbench with one activity window
// =============================================================================

// The window opens and closes on rising clock edges. The load window runs
// from the first k/v beat to the first fall of wake, which closes the first
// pass. The idle window opens twenty cycles after that fall, once the tile
// has drained, and closes at the next rise of wake. It follows a pass so that
// the datapath holds known values rather than the netlist's start of X.
// Dumping stops at the close and the run goes on to its verdict.
module tile_window;

  attn_tile_tb tb ();

  string  window = "";
  string  file = "activity.vcd";
  real    from_ns;
  real    to_ns;
  longint cycles = 0;
  longint beats = 0;
  logic   open = 1'b0;

  always @(posedge tb.clk) begin
    if (open) begin
      cycles++;
      beats += (tb.kin_kv_valid === 1'b1 || tb.kin_acc_valid === 1'b1);
    end
  end

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("window_file=%s", file));
    if (window != "") begin
      wait (tb.kin_reset === 1'b0);
      if (window == "load") begin
        @(posedge tb.clk iff tb.kin_kv_valid === 1'b1);
      end
      else begin
        @(negedge tb.kin_wake);
        repeat (20) @(posedge tb.clk);
      end

      from_ns = $realtime / 1ns;
      $dumpfile(file);
      $dumpvars(1, tb.dut);
      open = 1'b1;

      if (window == "load") begin
        @(negedge tb.kin_wake);
      end
      else begin
        @(posedge tb.kin_wake);
      end
      @(posedge tb.clk);
      to_ns = $realtime / 1ns;
      open = 1'b0;
      $dumpoff;
      $display("POWER WINDOW %s %0.3f %0.3f cycles %0d beats %0d", window, from_ns, to_ns, cycles, beats);
    end
  end

endmodule
