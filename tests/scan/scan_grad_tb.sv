// =============================================================================
// scan_grad_tb.sv      Scan shift through the block and its twelve tiles
// =============================================================================

`timescale 1ns / 1ps

module scan_grad_tb;

  localparam real PERIOD = 10.0;

  logic         clk     = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_cfg_in;
  logic         scan_cfg_out;
  logic         main_done;
  logic         config_done;
  int           main_errors;
  int           config_errors;

  // Both clocks shift at the same rate, a quarter period apart
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Functional inputs are held low and the resets released while shifting
  attn_grad dut (
    .clk           (clk),
    .cfg_clk       (cfg_clk),
    .rst_n         (1'b1),
    .cfg_rst_n     (1'b1),
    .key_in_valid  (1'b0),
    .key_in_ready  (),
    .key_in_kv     (64'd0),
    .key_in_acc    (128'd0),
    .key_out_valid (),
    .key_out_kv    (),
    .key_out_acc   (),
    .query_valid   (1'b0),
    .query_ready   (),
    .query_data    (64'd0),
    .ds_valid      (),
    .ds_data       (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_rdata     (),
    .reg_ack       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_cfg_in   (scan_cfg_in),
    .scan_cfg_out  (scan_cfg_out)
  );

  scan_chain_checker #(
    .CHAINS (8),
    .SEED   (21)
  ) u_main (
    .clock     (clk),
    .chain_in  (scan_in),
    .chain_out (scan_out),
    .done      (main_done),
    .errors    (main_errors)
  );

  scan_chain_checker #(
    .CHAINS (1),
    .NAME   ("cfg"),
    .SEED   (22)
  ) u_config (
    .clock     (cfg_clk),
    .chain_in  (scan_cfg_in),
    .chain_out (scan_cfg_out),
    .done      (config_done),
    .errors    (config_errors)
  );

  initial begin
    wait (main_done && config_done);
    $display("scan shift at %0.1f ns: %s", PERIOD,
             main_errors + config_errors == 0 ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  end

endmodule
