// =============================================================================
// power_top.sv      Block testbench with one activity window
// =============================================================================

// The dump holds the nets of the top's netlist alone. The tiles' power comes
// from the tile testbench, and the kit's cell models below would multiply
// the dump's size. The run ends at the close of the window, so its verdict
// comes from a run without a window.
module power_top;

  attn_grad_tb tb ();

  real   from_ns = 0.0;
  real   to_ns = 0.0;
  string file = "activity.vcd";

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      void'($value$plusargs("window_file=%s", file));
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(1, tb.dut);
      #((to_ns - from_ns) * 1ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
      $dumpoff;
      $finish;
    end
  end

endmodule
