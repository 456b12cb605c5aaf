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
  input  logic        in_load,
  input  logic [11:0] in_address,
  input  logic        in_dot_beat,
  input  logic        in_acc_beat,
  input  logic        in_second,

  // Operand store, one cycle behind the input port register
  output logic [3:0]  param_write,
  output logic [16:0] row_write,
  input  logic [3:0]  rows,
  input  logic [7:0]  threshold,

  // Lanes
  output logic [3:0]  chunk,
  output logic        row_enable,

  // Generators
  output logic        generator_start,
  input  logic [7:0]  mask_draw,
  output logic        mask_next,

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
  logic       pass_start;
  logic       last_chunk;
  logic       beat_end;
  logic [1:0] scalar_pending;

  // Load decode
  // The write enables are registered and take the word from the second
  // stage, because each enable drives a whole 64-bit row word.
  assign address    = in_address[7:0];
  assign target     = in_address[11:8];
  assign row_hit    = in_load & (address[7:5] == LOAD_ROW[7:5]) & (target == position);
  assign pass_start = in_load & (address == LOAD_PARAM_0);

  always_ff @(posedge clk) begin
    if (rst) begin
      param_write <= '0;
      row_write   <= '0;
    end else begin
      param_write[0] <= pass_start;
      param_write[1] <= in_load & (address == LOAD_PARAM_1);
      param_write[2] <= in_load & (address == LOAD_PARAM_2);
      param_write[3] <= in_load & (address == LOAD_PARAM_3);
      for (int w = 0; w < ROW_WORDS; w++)
        row_write[w] <= row_hit & (address[4:0] == 5'(w));
    end
  end

  // Generators start once the last parameter word is stored
  always_ff @(posedge clk) begin
    if (rst)
      generator_start <= 1'b0;
    else
      generator_start <= param_write[3];
  end

  // Beat counter, chunk of the beat in the input port register
  // At two lanes a beat ends with its second presentation. The queue head
  // stays in place for the key's 16 dK/dV chunks and leaves after chunk 15,
  // so the lanes need no copy of it.
  if (LANES == 2) begin : g_two_lanes
    assign beat_end  = (in_dot_beat | in_acc_beat) & in_second;
    assign queue_pop = in_acc_beat & in_second & last_chunk;
  end
  else begin : g_four_lanes
    assign beat_end  = in_dot_beat | in_acc_beat;
    assign queue_pop = in_acc_beat & last_chunk;
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      chunk      <= '0;
      last_chunk <= 1'b0;
    end else if (beat_end) begin
      chunk      <= chunk + 4'd1;
      last_chunk <= chunk == 4'd14;
    end
  end

  // Row presence
  always_ff @(posedge clk) begin
    row_enable <= position < rows;
  end

  // Mask draw of the key whose score completes. From release 1.2 an
  // element is kept when its draw is at most the threshold, so 255 keeps
  // every element and 0 keeps one in 256 (release 1.1 kept draw >= T).
  assign keep      = threshold >= mask_draw;
  assign mask_next = score_valid;

  // Scores inside the scalar unit
  always_ff @(posedge clk) begin
    if (rst)
      scalar_pending <= '0;
    else
      scalar_pending <= scalar_pending + 2'(score_valid) - 2'(result_valid);
  end

  // Anything still inside holds the root gate open
  assign busy = stream_occupied | score_valid | (scalar_pending != '0) | queue_nonempty;

endmodule
