// =============================================================================
// attn_e4m3_product.sv      Exact product of two E4M3 values
// =============================================================================

module attn_e4m3_product (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] significand,
  output logic [4:0] shift,
  output logic       sign,
  output logic       nan
);

  logic       a_normal;
  logic       b_normal;
  logic [3:0] a_shift;
  logic [3:0] b_shift;

  // Subnormals share the scale of exponent field 1
  assign a_normal = |a[6:3];
  assign b_normal = |b[6:3];
  assign a_shift  = a[6:3] - 4'(a_normal);
  assign b_shift  = b[6:3] - 4'(b_normal);

  // Magnitude significand << shift, in units of 2^-18
  assign significand = {a_normal, a[2:0]} * {b_normal, b[2:0]};
  assign shift       = 5'(a_shift) + 5'(b_shift);
  assign sign        = a[7] ^ b[7];
  assign nan         = (a[6:0] == 7'h7F) | (b[6:0] == 7'h7F);

endmodule
