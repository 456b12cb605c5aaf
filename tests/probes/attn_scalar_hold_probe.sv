// =============================================================================
// attn_scalar_hold_probe.sv      Held key flags change only with in_valid
// =============================================================================

module attn_scalar_hold_probe (
  input logic clk,
  input logic in_valid,
  input logic keep_held,
  input logic enable_held
);

  logic valid_before = 1'b1;
  logic keep_before;
  logic enable_before;

  // Each edge compares the flags with their values one edge earlier, when
  // in_valid was low at that earlier edge and the flags were known
  always @(posedge clk) begin
    if (valid_before === 1'b0 && enable_before !== 1'bx && enable_held !== enable_before)
      $error("hold probe: enable_held changed from %b to %b with in_valid low", enable_before, enable_held);
    if (valid_before === 1'b0 && keep_before !== 1'bx && keep_held !== keep_before)
      $error("hold probe: keep_held changed from %b to %b with in_valid low", keep_before, keep_held);
    valid_before  <= in_valid;
    keep_before   <= keep_held;
    enable_before <= enable_held;
  end

endmodule

bind attn_scalar_unit attn_scalar_hold_probe u_hold_probe (
  .clk         (clk),
  .in_valid    (in_valid),
  .keep_held   (keep_held),
  .enable_held (enable_held)
);
