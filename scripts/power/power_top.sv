// =============================================================================
// power_top.sv      Block testbench with a switching-activity window
// =============================================================================

// The SAIF writer of Verilator ignores $dumpoff, so the run ends at the close of
// the window. The tool counts toggles from $dumpvars on but states the
// duration from time zero, which saif_window.py corrects afterwards.
module power_top;

  attn_grad_tb tb ();

  real   from_ns = 0.0;
  real   to_ns = 0.0;
  string file = "activity.saif";

  // Without a window the testbench runs alone, to report the windows
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      void'($value$plusargs("window_file=%s", file));
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, power_top.tb.dut);
      #((to_ns - from_ns) * 1ns);
      $display("POWER WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
