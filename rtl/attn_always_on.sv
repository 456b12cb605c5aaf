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

  // dS queue, four entries
  logic [15:0] queue_entry [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        queue_nonempty;
  logic        queue_pop;

  // Reset, wake and position chains
  always_ff @(posedge clk) begin
    rst  <= kin_reset;
    wake <= kin_wake;
  end

  // The next position is registered on its own, so the output leaves a
  // register like every other port.
  always_ff @(posedge clk) begin
    position      <= kin_position;
    kout_position <= kin_position + 4'd1;
  end

  assign kout_reset = rst;
  assign kout_wake  = wake;

  // Root gate enable
  // The cell latches the enable while clk is low, so a value registered at
  // one edge decides the following edge. A beat reaching the input port is
  // therefore covered by wake, which gains four cycles on the data per tile.
  always_ff @(posedge clk) begin
    gate_enable <= kin_reset | kin_wake | kin_active | tile_busy;
  end

  // dS queue
  // The pop follows dsin_valid, which arrives late from the east neighbour,
  // so the queue is a ring whose pop moves only the read pointer. A result
  // pulse comes from the gated side, and the tile counts it as busy until it
  // has been clocked away, so it is taken exactly once.
  always_ff @(posedge clk) begin
    if (result_valid)
      queue_entry[write_pointer[1:0]] <= result_ds;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(result_valid);
      read_pointer  <= read_pointer + 3'(queue_pop);
    end
  end

  assign queue_nonempty = read_pointer != write_pointer;
  assign queue_pop      = queue_nonempty & ~dsin_valid;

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
      dsout_data <= queue_entry[read_pointer[1:0]];
      dsout_tag  <= position;
    end
  end

endmodule
