// =============================================================================
// attn_query_loader.sv      Parameter and row load, tile 0 port register
// =============================================================================

module attn_query_loader
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_sync_n,

  // Pass start and parameters
  input  logic         start,
  input  logic [3:0]   rows,
  input  logic [31:0]  scale,
  input  logic [31:0]  drop_factor,
  input  logic [7:0]   drop_threshold,
  input  logic [31:0]  seed_lo,
  input  logic [31:0]  seed_hi,
  input  logic [14:0]  head,
  input  logic [15:0]  row_base,
  input  logic [31:3]  key_base,

  // Beat pacing
  input  logic         pace,
  input  logic         pace_next,

  // Query load
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [63:0]  query_data,
  output logic         load_done,

  // Key stream
  input  logic         key_accept,
  input  logic         key_kv_valid,
  input  logic         key_acc_valid,
  input  logic [63:0]  key_in_kv,
  input  logic [127:0] key_in_acc,

  // Tile 0
  output logic [63:0]  kin_kv,
  output logic [127:0] kin_acc,
  output logic         kin_kv_valid,
  output logic         kin_acc_valid,
  output logic         kin_load
);

  logic                 rst;
  logic [63:0]          parameter_word [4];
  logic [3:0]           row_count;
  logic                 parameter_phase;
  logic [1:0]           parameter_index;
  logic                 parameter_beat;
  logic                 parameter_last;
  logic                 row_phase;
  logic                 row_phase_next;
  logic                 row_accept;
  logic                 query_closed;
  logic [ROW_WORDS-1:0] word_select;
  logic [TILES-1:0]     position_select;
  logic [TILES-1:0]     last_position;
  logic [4:0]           row_word;
  logic [3:0]           row_position;
  logic                 row_last;
  logic [11:0]          load_address;

  assign rst = ~rst_sync_n;

  // ===========================================================================
  // Parameter copy
  // ===========================================================================

  // The configuration registers are held while the request is pending, and
  // start follows the synchronized request by one edge.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      parameter_word[0] <= {drop_factor, scale};
      parameter_word[1] <= {seed_hi, seed_lo};
      parameter_word[2] <= {key_base, 3'd0, row_base, 1'b0, head};
      parameter_word[3] <= {52'd0, rows, drop_threshold};
      row_count         <= rows;
    end
  end

  // ===========================================================================
  // Load sequence
  // ===========================================================================

  always_ff @(posedge gated_clk) begin
    if (rst)
      parameter_phase <= 1'b0;
    else if (start)
      parameter_phase <= 1'b1;
    else if (parameter_last)
      parameter_phase <= 1'b0;
  end

  assign parameter_beat = parameter_phase & pace;
  assign parameter_last = parameter_beat & (&parameter_index);

  always_ff @(posedge gated_clk) begin
    if (start)
      parameter_index <= '0;
    else if (parameter_beat)
      parameter_index <= parameter_index + 1'b1;
  end

  // Row words 0 to 16 of rows 0 to ROWS-1
  // query_valid arrives late in the cycle, so the word and position are
  // one-hot shift registers that it only enables.
  for (genvar p = 0; p < TILES; p++) begin : g_last_position
    assign last_position[p] = row_count == 4'(p + 1);
  end

  assign row_accept = query_valid & query_ready;
  assign row_last   = word_select[ROW_WORDS-1] & (|(position_select & last_position));
  assign load_done  = row_accept & row_last;

  assign row_phase_next = parameter_last | (row_phase & ~load_done);

  always_ff @(posedge gated_clk) begin
    if (rst)
      row_phase <= 1'b0;
    else
      row_phase <= row_phase_next;
  end

  // The asynchronous assertion of the reset closes the port at once. The
  // register holds the inverse, so the flip-flop's inverting output drives
  // query_ready without a further gate, and row_phase carries the load.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      query_closed <= 1'b1;
    else
      query_closed <= ~(row_phase_next & pace_next);
  end

  assign query_ready = ~query_closed;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      word_select     <= ROW_WORDS'(1);
      position_select <= TILES'(1);
    end else if (row_accept) begin
      word_select <= {word_select[ROW_WORDS-2:0], word_select[ROW_WORDS-1]};
      if (word_select[ROW_WORDS-1])
        position_select <= {position_select[TILES-2:0], 1'b0};
    end
  end

  always_comb begin
    row_word     = '0;
    row_position = '0;
    for (int w = 0; w < ROW_WORDS; w++)
      if (word_select[w])
        row_word = row_word | 5'(w);
    for (int p = 0; p < TILES; p++)
      if (position_select[p])
        row_position = row_position | 4'(p);
  end

  // ===========================================================================
  // Port register into tile 0
  // ===========================================================================

  // Load beats carry the address in bits 7:0 and the target position in
  // bits 11:8 of the dK/dV field.
  assign load_address = parameter_phase ? {4'd0, LOAD_PARAM_0 | 8'(parameter_index)}
                                        : {row_position, LOAD_ROW[7:5], row_word};

  always_ff @(posedge gated_clk) begin
    if (parameter_phase)
      kin_kv <= parameter_word[parameter_index];
    else if (row_phase)
      kin_kv <= query_data;
    else
      kin_kv <= key_in_kv;
  end

  always_ff @(posedge gated_clk) begin
    if (parameter_phase | row_phase)
      kin_acc <= {116'd0, load_address};
    else
      kin_acc <= key_in_acc;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      kin_load      <= 1'b0;
      kin_kv_valid  <= 1'b0;
      kin_acc_valid <= 1'b0;
    end else begin
      kin_load      <= parameter_beat | row_accept;
      kin_kv_valid  <= key_accept & key_kv_valid;
      kin_acc_valid <= key_accept & key_acc_valid;
    end
  end

endmodule
