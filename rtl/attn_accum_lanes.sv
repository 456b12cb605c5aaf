// =============================================================================
// attn_accum_lanes.sv      dK and dV accumulate lanes of the tile
// =============================================================================

module attn_accum_lanes #(
  parameter int LANES = attn_pkg::LANES
) (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [3:0]   in_chunk,
  input  logic [127:0] in_acc,
  input  logic [63:0]  draws,
  input  logic [15:0]  ds,
  input  logic [15:0]  pp,
  input  logic         row_enable,
  input  logic [511:0] q_row,
  input  logic [511:0] do_row,
  output logic [127:0] out_acc
);

  // Element e of chunk c sits in bits 32c+8e+7:32c+8e of a row
  for (genvar e = 0; e < LANES; e++) begin : g_lane
    logic [7:0] q_element;
    logic [7:0] do_element;

    assign q_element  = q_row[32*in_chunk + 8*e +: 8];
    assign do_element = do_row[32*in_chunk + 8*e +: 8];

    attn_accum_element u_dk (
      .clk     (clk),
      .update  (in_valid),
      .enable  (row_enable),
      .running (in_acc[16*e +: 16]),
      .factor  (ds),
      .element (q_element),
      .draw    (draws[8*e +: 8]),
      .result  (out_acc[16*e +: 16])
    );

    attn_accum_element u_dv (
      .clk     (clk),
      .update  (in_valid),
      .enable  (row_enable),
      .running (in_acc[64 + 16*e +: 16]),
      .factor  (pp),
      .element (do_element),
      .draw    (draws[32 + 8*e +: 8]),
      .result  (out_acc[64 + 16*e +: 16])
    );
  end

endmodule
