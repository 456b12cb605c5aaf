// =============================================================================
// attn_tile_ctrl.sv      Load decode, beat counter and pass state
// =============================================================================

module attn_tile_ctrl
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  position,

  // Input port register
  input  logic        in_kv_valid,
  input  logic        in_acc_valid,
  input  logic        in_load,
  input  logic [11:0] in_address,

  // Operand store
  output logic [3:0]  param_write,
  output logic [16:0] row_write,
  input  logic [3:0]  rows,
  input  logic [7:0]  threshold,

  // Lanes
  output logic [3:0]  chunk,
  output logic        dot_valid,
  output logic        acc_valid,
  output logic        row_enable,

  // Generators
  output logic        generator_start,
  input  logic [7:0]  mask_draw,
  output logic        mask_next,
  output logic        round_take,

  // Scalar unit and result queue
  input  logic        score_valid,
  output logic        keep,
  input  logic        result_valid,
  output logic        queue_pop,
  input  logic        queue_nonempty,

  // Root gate
  input  logic        stream_occupied,
  output logic        busy
);

  logic [7:0] address;
  logic [3:0] target;
  logic       row_hit;
  logic       beat;
  logic [1:0] scalar_pending;

  // Load decode
  assign address = in_address[7:0];
  assign target  = in_address[11:8];
  assign row_hit = in_load & (address[7:5] == LOAD_ROW[7:5]) & (target == position);

  assign param_write[0] = in_load & (address == LOAD_PARAM_0);
  assign param_write[1] = in_load & (address == LOAD_PARAM_1);
  assign param_write[2] = in_load & (address == LOAD_PARAM_2);
  assign param_write[3] = in_load & (address == LOAD_PARAM_3);

  for (genvar w = 0; w < ROW_WORDS; w++) begin : g_row_write
    assign row_write[w] = row_hit & (address[4:0] == 5'(w));
  end

  // Generators start once the last parameter word is stored
  always_ff @(posedge clk) begin
    if (rst)
      generator_start <= 1'b0;
    else
      generator_start <= param_write[3];
  end

  // Beat counter, chunk of the beat in the input port register
  assign dot_valid = in_kv_valid & ~in_load;
  assign acc_valid = in_acc_valid & ~in_load;
  assign beat      = dot_valid | acc_valid;

  always_ff @(posedge clk) begin
    if (rst || param_write[0])
      chunk <= '0;
    else if (beat)
      chunk <= chunk + 4'd1;
  end

  // Row presence
  always_ff @(posedge clk) begin
    row_enable <= position < rows;
  end

  // Mask draw of the key whose score completes
  assign keep      = mask_draw >= threshold;
  assign mask_next = score_valid;

  // dK/dV beats
  // The queue head stays in place for the key's 16 chunks and leaves after
  // chunk 15, so the lanes need no copy of it.
  assign round_take = acc_valid;
  assign queue_pop  = acc_valid & (chunk == 4'd15);

  // Scores inside the scalar unit
  always_ff @(posedge clk) begin
    if (rst)
      scalar_pending <= '0;
    else
      scalar_pending <= scalar_pending + 2'(score_valid) - 2'(result_valid);
  end

  assign busy = stream_occupied | score_valid | (scalar_pending != '0) | queue_nonempty;

endmodule
