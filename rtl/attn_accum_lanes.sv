// =============================================================================
// attn_accum_lanes.sv      dK and dV accumulate lanes of the tile
// =============================================================================

module attn_accum_lanes #(
  parameter int LANES = attn_pkg::LANES
) (
  input  logic         clk,
  input  logic         in_valid,
  input  logic         in_second,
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

  logic              ds_nan;
  logic              ds_inf;
  logic              ds_zero;
  logic [6:0]        ds_frac;
  logic signed [9:0] ds_exp;
  logic              pp_nan;
  logic              pp_inf;
  logic              pp_zero;
  logic [6:0]        pp_frac;
  logic signed [9:0] pp_exp;

  attn_accum_factor u_ds (
    .magnitude (ds[14:0]),
    .nan       (ds_nan),
    .inf       (ds_inf),
    .zero      (ds_zero),
    .frac      (ds_frac),
    .exponent  (ds_exp)
  );

  attn_accum_factor u_pp (
    .magnitude (pp[14:0]),
    .nan       (pp_nan),
    .inf       (pp_inf),
    .zero      (pp_zero),
    .frac      (pp_frac),
    .exponent  (pp_exp)
  );

  // Element e of chunk c sits in bits 32c+8e+7:32c+8e of a row
  for (genvar e = 0; e < LANES; e++) begin : g_lane
    logic [7:0]  q_element;
    logic [7:0]  do_element;
    logic [15:0] dk_running;
    logic [15:0] dv_running;
    logic [7:0]  dk_draw;
    logic [7:0]  dv_draw;
    logic [15:0] dk_next;
    logic [15:0] dv_next;

    if (LANES == 2) begin : g_pair
      // Lane e takes element e in the first presentation of a beat and
      // element e+2 in the second. Element e+2 leaves straight from the last
      // stage, so the whole beat reaches the port register in one cycle.
      logic [1:0] element;

      assign element    = {in_second, 1'b0} + 2'(e);
      assign q_element  = q_row[32*in_chunk + 8*element +: 8];
      assign do_element = do_row[32*in_chunk + 8*element +: 8];
      assign dk_running = in_acc[16*element +: 16];
      assign dv_running = in_acc[64 + 16*element +: 16];
      assign dk_draw    = draws[8*element +: 8];
      assign dv_draw    = draws[32 + 8*element +: 8];

      assign out_acc[16*(e+2) +: 16]      = dk_next;
      assign out_acc[64 + 16*(e+2) +: 16] = dv_next;
    end
    else begin : g_single
      assign q_element  = q_row[32*in_chunk + 8*e +: 8];
      assign do_element = do_row[32*in_chunk + 8*e +: 8];
      assign dk_running = in_acc[16*e +: 16];
      assign dv_running = in_acc[64 + 16*e +: 16];
      assign dk_draw    = draws[8*e +: 8];
      assign dv_draw    = draws[32 + 8*e +: 8];
    end

    attn_accum_element u_dk (
      .clk         (clk),
      .update      (in_valid),
      .enable      (row_enable),
      .running     (dk_running),
      .factor_sign (ds[15]),
      .factor_nan  (ds_nan),
      .factor_inf  (ds_inf),
      .factor_zero (ds_zero),
      .factor_frac (ds_frac),
      .factor_exp  (ds_exp),
      .element     (q_element),
      .draw        (dk_draw),
      .result      (out_acc[16*e +: 16]),
      .result_next (dk_next)
    );

    attn_accum_element u_dv (
      .clk         (clk),
      .update      (in_valid),
      .enable      (row_enable),
      .running     (dv_running),
      .factor_sign (pp[15]),
      .factor_nan  (pp_nan),
      .factor_inf  (pp_inf),
      .factor_zero (pp_zero),
      .factor_frac (pp_frac),
      .factor_exp  (pp_exp),
      .element     (do_element),
      .draw        (dv_draw),
      .result      (out_acc[64 + 16*e +: 16]),
      .result_next (dv_next)
    );
  end

endmodule
