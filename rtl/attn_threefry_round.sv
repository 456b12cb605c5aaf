// =============================================================================
// attn_threefry_round.sv      One Threefry-2x32 round with key injection
// =============================================================================

// Word 1 leaves an injection round without its key word, which the next
// round adds inside its own multi-operand sums, so no round has two carry
// chains in series. x1_sum is the completed word, and with the controls of
// round 20 it is the last output word.

module attn_threefry_round (
  input  logic [2:0]  rotation,
  input  logic        inject,
  input  logic        settle,
  input  logic [2:0]  count,
  input  logic [2:0]  x0_select,
  input  logic [2:0]  x1_select,
  input  logic [31:0] key0,
  input  logic [31:0] key1,
  input  logic [31:0] key2,
  input  logic [31:0] x0_in,
  input  logic [31:0] x1_in,
  output logic [31:0] x0_out,
  output logic [31:0] x1_out,
  output logic [31:0] x1_sum
);

  logic [31:0] x0_key;
  logic [31:0] x1_key;
  logic [31:0] x1_other;
  logic [31:0] x1_whole;
  logic [31:0] mix;
  logic [31:0] rotated;

  // Key words
  assign x0_key = ({32{x0_select[0]}} & key0) | ({32{x0_select[1]}} & key1) | ({32{x0_select[2]}} & key2);
  assign x1_key = ({32{x1_select[0]}} & key0) | ({32{x1_select[1]}} & key1) | ({32{x1_select[2]}} & key2);

  // Sums
  assign x1_other = inject ? x0_in : x1_key;
  assign x0_out   = x0_in + x1_in + x0_key + x1_key + {29'd0, count};
  assign x1_sum   = x1_in + x1_other + {29'd0, count};

  assign x1_whole = settle ? x1_sum : x1_in;
  assign mix      = inject ? x1_sum : x0_out;

  // Rotation
  always_comb begin
    case (rotation)
      3'd0:    rotated = {x1_whole[18:0], x1_whole[31:19]};
      3'd1:    rotated = {x1_whole[16:0], x1_whole[31:17]};
      3'd2:    rotated = {x1_whole[5:0],  x1_whole[31:6]};
      3'd3:    rotated = {x1_whole[25:0], x1_whole[31:26]};
      3'd4:    rotated = {x1_whole[14:0], x1_whole[31:15]};
      3'd5:    rotated = {x1_whole[2:0],  x1_whole[31:3]};
      3'd6:    rotated = {x1_whole[15:0], x1_whole[31:16]};
      default: rotated = {x1_whole[7:0],  x1_whole[31:8]};
    endcase
  end

  assign x1_out = rotated ^ mix;

endmodule
