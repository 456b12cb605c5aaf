// =============================================================================
// attn_operand_store.sv      Query row and pass parameters of the tile
// =============================================================================

module attn_operand_store (
  input  logic         clk,
  input  logic [63:0]  word,
  input  logic [3:0]   position,
  input  logic [3:0]   param_write,
  input  logic [16:0]  row_write,

  // Pass parameters
  output logic [31:0]  scale,
  output logic [31:0]  factor,
  output logic [31:0]  seed_lo,
  output logic [31:0]  seed_hi,
  output logic [14:0]  head,
  output logic [15:0]  row,
  output logic [31:0]  key_base,
  output logic [7:0]   threshold,
  output logic [3:0]   rows,

  // Query row
  output logic [511:0] q_row,
  output logic [511:0] do_row,
  output logic [31:0]  l_value,
  output logic [31:0]  d_value
);

  localparam int VECTOR_WORDS = 8;

  logic [28:0] key_group;

  assign key_base = {key_group, 3'b000};

  // Parameter words
  always_ff @(posedge clk) begin
    if (param_write[0]) begin
      scale  <= word[31:0];
      factor <= word[63:32];
    end
    if (param_write[1]) begin
      seed_lo <= word[31:0];
      seed_hi <= word[63:32];
    end
    if (param_write[2]) begin
      head      <= word[14:0];
      // The generators take the row index, ROW_BASE plus position
      row       <= word[31:16] + 16'(position);
      key_group <= word[63:35];
    end
    if (param_write[3]) begin
      threshold <= word[7:0];
      rows      <= word[11:8];
    end
  end

  // Row words
  for (genvar w = 0; w < VECTOR_WORDS; w++) begin : g_row
    always_ff @(posedge clk) begin
      if (row_write[w])
        q_row[64*w +: 64] <= word;
      if (row_write[VECTOR_WORDS + w])
        do_row[64*w +: 64] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write[2*VECTOR_WORDS]) begin
      l_value <= word[31:0];
      d_value <= word[63:32];
    end
  end

endmodule
