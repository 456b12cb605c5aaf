// =============================================================================
// attn_exp2.sv      Table interpolation of p = 2^x
// =============================================================================

module attn_exp2 (
  input  logic        clk,
  input  logic [33:6] argument,
  input  logic        invalid,
  output logic [17:0] slope,
  output logic [11:0] fraction,
  input  logic [17:0] correction,
  output logic [31:0] probability
);

  import attn_exp2_table_pkg::EXP2_T0;
  import attn_exp2_table_pkg::EXP2_T1;

  // T1[i] and r go to the shared multiplier, and bits 29:12 of their
  // product return three cycles later as the correction.
  logic signed [9:0] whole;
  logic [5:0]        index;

  assign whole    = argument[33:24];
  assign index    = argument[23:18];
  assign fraction = argument[17:6];
  assign slope    = EXP2_T1[index];

  // ===========================================================================
  // Exponent and classes, three cycles beside the multiplier
  // ===========================================================================

  logic [7:0] exponent_1;
  logic       nan_1;
  logic       inf_1;
  logic       zero_1;
  logic [5:0] index_1;

  always_ff @(posedge clk) begin
    exponent_1 <= argument[31:24] + 8'd127;
    nan_1      <= invalid;
    inf_1      <= whole > 10'sd127;
    zero_1     <= whole < -10'sd126;
    index_1    <= index;
  end

  logic [7:0]  exponent_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;
  logic [5:0]  index_2;
  logic [7:0]  exponent_3;
  logic        nan_3;
  logic        inf_3;
  logic        zero_3;
  logic [22:0] base_3;

  always_ff @(posedge clk) begin
    exponent_2 <= exponent_1;
    nan_2      <= nan_1;
    inf_2      <= inf_1;
    zero_2     <= zero_1;
    index_2    <= index_1;
    exponent_3 <= exponent_2;
    nan_3      <= nan_2;
    inf_3      <= inf_2;
    zero_3     <= zero_2;
    base_3     <= EXP2_T0[index_2][22:0];
  end

  // ===========================================================================
  // m = T0[i] + floor(T1[i] * r / 2^12), below 2^24
  // ===========================================================================

  // The hidden bit of T0 is always set and stays set
  logic [22:0] significand;

  assign significand = base_3 + 23'(correction);

  always_comb begin
    if (nan_3) begin
      probability = 32'h7FC00000;
    end
    else if (inf_3) begin
      probability = 32'h7F800000;
    end
    else if (zero_3) begin
      probability = 32'd0;
    end
    else begin
      probability = {1'b0, exponent_3, significand};
    end
  end

endmodule
