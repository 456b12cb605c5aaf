// =============================================================================
// attn_operand_store.sv      Query row and pass parameters of the tile
// =============================================================================

module attn_operand_store (
  input  logic         clk,
  input  logic         scan_en,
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
  localparam int ROW_WORDS    = 2 * VECTOR_WORDS + 1;

  logic [28:0]          key_group;
  logic [3:0]           param_clk;
  logic [ROW_WORDS-1:0] row_clk;

  assign key_base = {key_group, 3'b000};

  // Each word is a bank of its own behind a clock gate. The write enables
  // come straight from registers of the tile control, so a gate's enable
  // settles early in the cycle, and scan_en opens every gate for shift.
  for (genvar p = 0; p < 4; p++) begin : g_param_gate
    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (param_write[p]),
      .test_enable (scan_en),
      .gated_clk   (param_clk[p])
    );
  end

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_row_gate
    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[w]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[w])
    );
  end

  // Parameter words
  always_ff @(posedge param_clk[0]) begin
    scale  <= word[31:0];
    factor <= word[63:32];
  end

  always_ff @(posedge param_clk[1]) begin
    seed_lo <= word[31:0];
    seed_hi <= word[63:32];
  end

  always_ff @(posedge param_clk[2]) begin
    head      <= word[14:0];
    // The generators take the row index, ROW_BASE plus position
    row       <= word[31:16] + 16'(position);
    key_group <= word[63:35];
  end

  always_ff @(posedge param_clk[3]) begin
    threshold <= word[7:0];
    rows      <= word[11:8];
  end

  // Row words, each a register of its own on its own gated clock
  for (genvar w = 0; w < VECTOR_WORDS; w++) begin : g_row
    logic [63:0] q_word;
    logic [63:0] do_word;

    always_ff @(posedge row_clk[w]) begin
      q_word <= word;
    end

    always_ff @(posedge row_clk[VECTOR_WORDS + w]) begin
      do_word <= word;
    end

    assign q_row[64*w +: 64]  = q_word;
    assign do_row[64*w +: 64] = do_word;
  end

  always_ff @(posedge row_clk[2*VECTOR_WORDS]) begin
    l_value <= word[31:0];
    d_value <= word[63:32];
  end

endmodule
