// =============================================================================
// attn_round_gen.sv      Unrolled Threefry pipeline for the rounding draws
// =============================================================================

module attn_round_gen #(
  parameter int LANES = attn_pkg::LANES
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] seed_lo,
  input  logic [31:0] seed_hi,
  input  logic [31:0] key_base,
  input  logic [14:0] head,
  input  logic [15:0] row,
  input  logic        take,
  output logic        ready,
  output logic [63:0] draws
);

  localparam int ROUNDS = 20;

  logic [31:0] key2;
  logic [31:0] counter;
  logic        filling;
  logic [4:0]  filled;
  logic        advance;
  logic        counter_enable;
  logic        counter_clk;

  logic [31:0] stage_x0 [ROUNDS];
  logic [31:0] stage_x1 [ROUNDS];
  logic [31:0] round_x0 [ROUNDS];
  logic [31:0] round_x1 [ROUNDS];

  assign key2 = 32'h1BD11BDA ^ seed_lo ^ seed_hi;

  // Controls of round r, for the stages that serve two rounds
  typedef struct packed {
    logic [2:0] rotation;
    logic       inject;
    logic       settle;
    logic [2:0] count;
    logic [2:0] x0_select;
    logic [2:0] x1_select;
  } round_control_t;

  function automatic round_control_t controls(int r);
    int word;
    word               = (r / 4 + 1) % 3;
    controls.rotation  = 3'(r % 8);
    controls.inject    = r % 4 == 3;
    controls.settle    = r % 4 == 0;
    controls.count     = controls.settle ? 3'(r / 4) : 3'd0;
    controls.x0_select = (r == 0) ? 3'b001 : (controls.inject ? 3'(1 << word) : 3'b000);
    controls.x1_select = controls.settle ? 3'(1 << word) : 3'b000;
  endfunction

  // Fill after start
  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      filled  <= 5'd0;
      ready   <= 1'b0;
    end
    else if (start) begin
      filling <= 1'b1;
      filled  <= 5'd0;
      ready   <= 1'b0;
    end
    else if (filling) begin
      filled <= filled + 5'd1;
      if (filled == 5'(ROUNDS - 1)) begin
        filling <= 1'b0;
        ready   <= 1'b1;
      end
    end
  end

  // The stages and the counter are banks behind clock gates. take is the
  // input port register's dK/dV beat bit and filling a register here, so
  // the gates' enables are one gate deep.
  assign advance = take || filling;

  attn_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  if (LANES == 2) begin : g_half
    // Ten stages of two rounds each, one evaluation every two advances.
    // A stage applies its even round to the state of the stage before it,
    // then its odd round to its own state, so the last stage holds a
    // finished evaluation after every odd advance.
    localparam int STAGES = ROUNDS / 2;

    logic        odd;
    logic [31:0] half_x0 [STAGES];
    logic [31:0] half_x1 [STAGES];
    logic [31:0] next_x0 [STAGES];
    logic [31:0] next_x1 [STAGES];
    logic [31:0] word_x1;
    logic [15:0] late_x0;
    logic [15:0] late_x1;
    logic        late_enable;
    logic        late_clk;

    always_ff @(posedge clk) begin
      if (rst || start) begin
        odd <= 1'b0;
      end
      else if (advance) begin
        odd <= ~odd;
      end
    end

    // Counter word {key[27:0], chunk}
    assign counter_enable = start || (advance && !odd);

    always_ff @(posedge counter_clk) begin
      if (start) begin
        counter <= {key_base[27:0], 4'd0};
      end
      else begin
        counter <= counter + 32'd1;
      end
    end

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
      localparam round_control_t EVEN = controls(2 * k);
      localparam round_control_t ODD  = controls(2 * k + 1);

      logic [31:0] in_x0;
      logic [31:0] in_x1;

      if (k == 0) begin : g_head
        assign in_x0 = odd ? half_x0[k] : {1'b1, head, row};
        assign in_x1 = odd ? half_x1[k] : counter;
      end
      else begin : g_body
        assign in_x0 = odd ? half_x0[k] : half_x0[k-1];
        assign in_x1 = odd ? half_x1[k] : half_x1[k-1];
      end

      attn_threefry_round u_round (
        .rotation  (odd ? ODD.rotation  : EVEN.rotation),
        .inject    (odd ? ODD.inject    : EVEN.inject),
        .settle    (odd ? ODD.settle    : EVEN.settle),
        .count     (odd ? ODD.count     : EVEN.count),
        .x0_select (odd ? ODD.x0_select : EVEN.x0_select),
        .x1_select (odd ? ODD.x1_select : EVEN.x1_select),
        .key0      (seed_lo),
        .key1      (seed_hi),
        .key2      (key2),
        .x0_in     (in_x0),
        .x1_in     (in_x1),
        .x0_out    (next_x0[k]),
        .x1_out    (next_x1[k]),
        .x1_sum    ()
      );

      logic stage_clk;

      attn_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      logic [31:0] x0;
      logic [31:0] x1;

      always_ff @(posedge stage_clk) begin
        x0 <= next_x0[k];
        x1 <= next_x1[k];
      end

      assign half_x0[k] = x0;
      assign half_x1[k] = x1;
    end

    // Word 1 still owes k0 + 5 from the last injection. The even advance
    // that the first presentation of a beat makes overwrites the last stage,
    // so the draws of elements 2 and 3 are kept for the second presentation.
    assign word_x1 = half_x1[STAGES-1] + seed_lo + 32'd5;

    assign late_enable = advance && !odd;

    attn_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (late_enable),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
      late_x0 <= half_x0[STAGES-1][31:16];
      late_x1 <= word_x1[31:16];
    end

    assign draws = {late_x1, word_x1[15:0], late_x0, half_x0[STAGES-1][15:0]};
  end
  else begin : g_full
    // Counter word {key[27:0], chunk}
    assign counter_enable = start || advance;

    always_ff @(posedge counter_clk) begin
      if (start) begin
        counter <= {key_base[27:0], 4'd0};
      end
      else begin
        counter <= counter + 32'd1;
      end
    end

    // Rounds
    for (genvar r = 0; r < ROUNDS; r++) begin : g_round
      logic [31:0] in_x0;
      logic [31:0] in_x1;

      if (r == 0) begin : g_head
        assign in_x0 = {1'b1, head, row};
        assign in_x1 = counter;
      end
      else begin : g_body
        assign in_x0 = stage_x0[r-1];
        assign in_x1 = stage_x1[r-1];
      end

      // Controls of round r
      localparam int         WORD      = (r / 4 + 1) % 3;
      localparam logic       INJECT    = r % 4 == 3;
      localparam logic       SETTLE    = r % 4 == 0;
      localparam logic [2:0] COUNT     = SETTLE ? 3'(r / 4) : 3'd0;
      localparam logic [2:0] X0_SELECT = (r == 0) ? 3'b001 : (INJECT ? 3'(1 << WORD) : 3'b000);
      localparam logic [2:0] X1_SELECT = SETTLE ? 3'(1 << WORD) : 3'b000;

      attn_threefry_round u_round (
        .rotation  (3'(r % 8)),
        .inject    (INJECT),
        .settle    (SETTLE),
        .count     (COUNT),
        .x0_select (X0_SELECT),
        .x1_select (X1_SELECT),
        .key0      (seed_lo),
        .key1      (seed_hi),
        .key2      (key2),
        .x0_in     (in_x0),
        .x1_in     (in_x1),
        .x0_out    (round_x0[r]),
        .x1_out    (round_x1[r]),
        .x1_sum    ()
      );

      // One gate a stage keeps each gate beside its 64 registers
      logic stage_clk;

      attn_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      logic [31:0] x0;
      logic [31:0] x1;

      always_ff @(posedge stage_clk) begin
        x0 <= round_x0[r];
        x1 <= round_x1[r];
      end

      assign stage_x0[r] = x0;
      assign stage_x1[r] = x1;
    end

    // Word 1 still owes k0 + 5 from the last injection
    assign draws = {stage_x1[ROUNDS-1] + seed_lo + 32'd5, stage_x0[ROUNDS-1]};
  end

endmodule
