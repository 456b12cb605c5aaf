// =============================================================================
// scan_tile_tb.sv      Scan shift through the tile netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_tile_tb;

  localparam real PERIOD = 10.0;

  logic         clk = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en_out;
  logic         test_mode_out;
  logic         done;
  int           chain_errors;
  int           errors;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are held low while shifting
  attn_tile dut (
    .clk            (clk),
    .kin_kv         (64'd0),
    .kin_acc        (128'd0),
    .kin_kv_valid   (1'b0),
    .kin_acc_valid  (1'b0),
    .kin_load       (1'b0),
    .kin_wake       (1'b0),
    .kin_reset      (1'b0),
    .kin_position   (4'd0),
    .kout_kv        (),
    .kout_acc       (),
    .kout_kv_valid  (),
    .kout_acc_valid (),
    .kout_load      (),
    .kout_wake      (),
    .kout_reset     (),
    .kout_position  (),
    .dsin_valid     (1'b0),
    .dsin_data      (16'd0),
    .dsin_tag       (4'd0),
    .dsout_valid    (),
    .dsout_data     (),
    .dsout_tag      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_en_out    (scan_en_out),
    .test_mode_out  (test_mode_out),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_chain_checker #(
    .CHAINS (8),
    .SEED   (11)
  ) u_chains (
    .clock     (clk),
    .chain_in  (scan_in),
    .chain_out (scan_out),
    .done      (done),
    .errors    (chain_errors)
  );

  initial begin
    wait (done);
    errors = chain_errors;
    if (scan_en_out !== 1'b1 || test_mode_out !== 1'b1) begin
      $error("feedthroughs scan_en_out %b, test_mode_out %b while shifting", scan_en_out, test_mode_out);
      errors++;
    end
    $display("scan shift at %0.1f ns: %s", PERIOD, errors == 0 ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  end

endmodule
