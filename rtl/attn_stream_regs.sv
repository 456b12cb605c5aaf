// =============================================================================
// attn_stream_regs.sv      Five-cycle key stream path through the tile
// =============================================================================

module attn_stream_regs
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  // From the west
  input  logic [63:0]  kin_kv,
  input  logic [127:0] kin_acc,
  input  logic         kin_kv_valid,
  input  logic         kin_acc_valid,
  input  logic         kin_load,

  // Input port register
  output logic [63:0]  in_kv,
  output logic [127:0] in_acc,
  output logic         in_load,
  output logic         in_dot_beat,
  output logic         in_acc_beat,
  output logic         in_second,

  // Second stage, written into the operand store
  output logic [63:0]  load_word,

  // Accumulate lanes result
  input  logic [127:0] lane_acc,

  // To the east
  output logic [63:0]  kout_kv,
  output logic [127:0] kout_acc,
  output logic         kout_kv_valid,
  output logic         kout_acc_valid,
  output logic         kout_load,

  output logic         occupied
);

  localparam int STAGES = 5;

  logic [63:0]        kv_stage [STAGES];
  logic [STAGES-1:0]  kv_valid_stage;
  logic [STAGES-1:0]  acc_valid_stage;
  logic [STAGES-1:0]  load_stage;

  // Data, no reset
  always_ff @(posedge clk) begin
    kv_stage[0] <= kin_kv;
    for (int i = 1; i < STAGES; i++)
      kv_stage[i] <= kv_stage[i-1];
  end

  always_ff @(posedge clk) begin
    kout_acc <= lane_acc;
  end

  // Valid and load bits
  always_ff @(posedge clk) begin
    if (rst) begin
      kv_valid_stage  <= '0;
      acc_valid_stage <= '0;
      load_stage      <= '0;
    end else begin
      kv_valid_stage  <= {kv_valid_stage[STAGES-2:0], kin_kv_valid};
      acc_valid_stage <= {acc_valid_stage[STAGES-2:0], kin_acc_valid};
      load_stage      <= {load_stage[STAGES-2:0], kin_load};
    end
  end

  // Halves that the lanes take, decoded on entry because their enables fan
  // out to every stage of the rounding generator
  if (LANES == 2) begin : g_two_lanes
    logic in_first;

    // A key beat is presented twice, elements 0 and 1 first. The cycle after
    // a key beat brings no beat, so its port contents can be dropped.
    always_ff @(posedge clk) begin
      if (rst) begin
        in_first    <= 1'b0;
        in_second   <= 1'b0;
        in_dot_beat <= 1'b0;
        in_acc_beat <= 1'b0;
      end else begin
        in_first    <= (kin_kv_valid | kin_acc_valid) & ~kin_load;
        in_second   <= in_first;
        in_dot_beat <= (kin_kv_valid & ~kin_load) | (in_dot_beat & in_first);
        in_acc_beat <= (kin_acc_valid & ~kin_load) | (in_acc_beat & in_first);
      end
    end

    // dK/dV elements 2 and 3 wait for the second presentation, in a bank
    // behind a clock gate whose enable is a register
    logic        upper_enable;
    logic        upper_clk;
    logic [31:0] lower_dk;
    logic [31:0] lower_dv;
    logic [31:0] upper_dk;
    logic [31:0] upper_dv;

    assign upper_enable = ~in_first;

    attn_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (upper_enable),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge clk) begin
      lower_dk <= kin_acc[31:0];
      lower_dv <= kin_acc[95:64];
    end

    always_ff @(posedge upper_clk) begin
      upper_dk <= kin_acc[63:32];
      upper_dv <= kin_acc[127:96];
    end

    assign in_acc = {upper_dv, lower_dv, upper_dk, lower_dk};

    // k/v elements 2 and 3 are read one stage on, where they still are
    assign in_kv = {kv_stage[1][63:48], kv_stage[0][47:32], kv_stage[1][31:16], kv_stage[0][15:0]};
  end
  else begin : g_four_lanes
    always_ff @(posedge clk) begin
      if (rst) begin
        in_dot_beat <= 1'b0;
        in_acc_beat <= 1'b0;
      end else begin
        in_dot_beat <= kin_kv_valid & ~kin_load;
        in_acc_beat <= kin_acc_valid & ~kin_load;
      end
    end

    always_ff @(posedge clk) begin
      in_acc <= kin_acc;
    end

    assign in_second = 1'b0;
    assign in_kv     = kv_stage[0];
  end

  assign in_load        = load_stage[0];
  assign load_word      = kv_stage[1];

  assign kout_kv        = kv_stage[STAGES-1];
  assign kout_kv_valid  = kv_valid_stage[STAGES-1];
  assign kout_acc_valid = acc_valid_stage[STAGES-1];
  assign kout_load      = load_stage[STAGES-1];

  assign occupied = |{kv_valid_stage, acc_valid_stage, load_stage};

endmodule
