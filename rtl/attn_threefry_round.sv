// =============================================================================
// attn_threefry_round.sv      One Threefry-2x32 round with key injection
// =============================================================================

// Word 1 leaves an injection round without its key word, which the next
// round adds inside its own multi-operand sums, so no round has two carry
// chains in series. x1_sum is the completed word, the output word at round 20.

module attn_threefry_round (
  input  logic [4:0]  round,
  input  logic [31:0] key0,
  input  logic [31:0] key1,
  input  logic [31:0] key2,
  input  logic [31:0] x0_in,
  input  logic [31:0] x1_in,
  output logic [31:0] x0_out,
  output logic [31:0] x1_out,
  output logic [31:0] x1_sum
);

  logic        inject;
  logic        settle;
  logic        first;
  logic [2:0]  index;
  logic [31:0] word;
  logic [31:0] x0_extra;
  logic [31:0] x1_extra;
  logic [31:0] count;
  logic [31:0] x1_other;
  logic [31:0] x1_whole;
  logic [31:0] mix;
  logic [31:0] rotated;

  // Round kind
  assign inject = round[1:0] == 2'd3;
  assign settle = round[1:0] == 2'd0;
  assign first  = round == 5'd0;
  assign index  = round[4:2];

  // Key word (index + 1) mod 3
  always_comb begin
    case (index)
      3'd0, 3'd3: word = key1;
      3'd1, 3'd4: word = key2;
      default:    word = key0;
    endcase
  end

  // Addends
  assign count    = settle ? {29'd0, index} : 32'd0;
  assign x0_extra = first ? key0 : count;
  assign x1_extra = (inject || settle) ? word : 32'd0;
  assign x1_other = inject ? x0_in : x1_extra;

  // Sums
  assign x0_out = x0_in + x1_in + x0_extra + x1_extra;
  assign x1_sum = x1_in + x1_other + count;

  assign x1_whole = settle ? x1_sum : x1_in;
  assign mix      = inject ? x1_sum : x0_out;

  // Rotation
  always_comb begin
    case (round[2:0])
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
