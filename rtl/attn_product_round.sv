// =============================================================================
// attn_product_round.sv      Rounding of a significand product
// =============================================================================

module attn_product_round #(
  parameter int FRACTION = 23
) (
  input  logic                clk,
  input  logic [47:0]         product,
  input  logic                sign,
  input  logic [9:0]          exponent,
  input  logic                nan,
  input  logic                inf,
  input  logic                zero,
  input  logic                clear,
  output logic [FRACTION+8:0] result
);

  logic                high;
  logic [FRACTION-1:0] kept;
  logic                round_bit;
  logic                sticky;
  logic signed [9:0]   biased;
  logic                round_up;
  logic [FRACTION+7:0] rounded;

  assign high      = product[47];
  assign kept      = high ? product[46 -: FRACTION] : product[45 -: FRACTION];
  assign round_bit = high ? product[46 - FRACTION] : product[45 - FRACTION];
  assign sticky    = high ? (|product[45 - FRACTION:0]) : (|product[44 - FRACTION:0]);
  assign biased    = exponent + 10'(high);
  assign round_up  = round_bit & (sticky | kept[0]);
  assign rounded   = {biased[7:0], kept} + (FRACTION+8)'(round_up);

  // Below 2^-126 before rounding gives zero, and a carry into exponent 255
  // gives infinity by itself. Clear forces +0 over everything.
  always_ff @(posedge clk) begin
    if (clear) begin
      result <= '0;
    end
    else if (nan) begin
      result <= {1'b0, 8'hFF, 1'b1, (FRACTION-1)'(0)};
    end
    else if (inf) begin
      result <= {sign, 8'hFF, FRACTION'(0)};
    end
    else if (zero || biased <= 0) begin
      result <= {sign, (FRACTION+8)'(0)};
    end
    else if (biased >= 255) begin
      result <= {sign, 8'hFF, FRACTION'(0)};
    end
    else begin
      result <= {sign, rounded};
    end
  end

endmodule
