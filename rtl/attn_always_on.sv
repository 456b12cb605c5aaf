// =============================================================================
// attn_always_on.sv      Reset, wake, position and dS chains, gate enable
// =============================================================================

module attn_always_on (
  input  logic        clk,

  // Tile chains
  input  logic        kin_wake,
  input  logic        kin_reset,
  input  logic [3:0]  kin_position,
  output logic        kout_wake,
  output logic        kout_reset,
  output logic [3:0]  kout_position,
  output logic        rst,
  output logic [3:0]  position,

  // Root gate
  input  logic        kin_active,
  input  logic        tile_busy,
  output logic        gate_enable,

  // Results of this tile
  input  logic        result_valid,
  input  logic [15:0] result_ds,

  // dS chain
  input  logic        dsin_valid,
  input  logic [15:0] dsin_data,
  input  logic [3:0]  dsin_tag,
  output logic        dsout_valid,
  output logic [15:0] dsout_data,
  output logic [3:0]  dsout_tag
);

  logic        wake;
  logic        queue_nonempty;
  logic [15:0] queue_head;

  // Reset, wake and position chains
  always_ff @(posedge clk) begin
    rst <= kin_reset;
  end

  always_ff @(posedge clk) begin
    if (rst)
      wake <= 1'b0;
    else
      wake <= kin_wake;
  end

  always_ff @(posedge clk) begin
    position <= kin_position;
  end

  assign kout_reset    = rst;
  assign kout_wake     = wake;
  assign kout_position = position + 4'd1;

  // Root gate enable
  // The cell latches the enable while clk is low, so a value registered at
  // one edge decides the following edge. A beat reaching the input port is
  // therefore covered by wake, which gains four cycles on the data per tile.
  always_ff @(posedge clk) begin
    gate_enable <= kin_reset | kin_wake | kin_active | tile_busy;
  end

  // dS queue
  // A result pulse comes from the gated side. The tile counts it as busy
  // until the pulse has been clocked away, so it is taken exactly once.
  attn_result_queue #(
    .DEPTH (4),
    .WIDTH (16)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (result_valid),
    .push_data (result_ds),
    .pop       (~dsin_valid),
    .head      (queue_head),
    .nonempty  (queue_nonempty)
  );

  // Chain register, eastern values first
  always_ff @(posedge clk) begin
    if (rst)
      dsout_valid <= 1'b0;
    else
      dsout_valid <= dsin_valid | queue_nonempty;
  end

  always_ff @(posedge clk) begin
    if (dsin_valid) begin
      dsout_data <= dsin_data;
      dsout_tag  <= dsin_tag;
    end else begin
      dsout_data <= queue_head;
      dsout_tag  <= position;
    end
  end

endmodule
