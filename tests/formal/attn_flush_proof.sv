// =============================================================================
// attn_flush_proof.sv      dS and p' reaching the accumulate lanes are never subnormal
// =============================================================================

module attn_flush_proof (
  input  logic        clk,
  input  logic        rst,

  // Rounding inputs, all free
  input  logic [47:0] product,
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic        nan,
  input  logic        inf,
  input  logic        zero,
  input  logic        clear,

  // Queue controls, free after reset
  input  logic        push,
  input  logic        pop
);

  logic [15:0] rounded;
  logic [15:0] pp;
  logic [31:0] head;
  logic        nonempty;

  // The tile's BF16 rounding, p' register and result queue, wired as in the
  // scalar unit and the tile
  attn_product_round #(
    .FRACTION (7)
  ) u_round (
    .clk      (clk),
    .product  (product),
    .sign     (sign),
    .exponent (exponent),
    .nan      (nan),
    .inf      (inf),
    .zero     (zero),
    .clear    (clear),
    .result   (rounded)
  );

  always_ff @(posedge clk) begin
    pp <= rounded;
  end

  attn_result_queue #(
    .DEPTH (3),
    .WIDTH (32)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data ({pp, rounded}),
    .pop       (pop),
    .head      (head),
    .nonempty  (nonempty)
  );

  // Exponent field zero with a nonzero fraction
  logic ds_subnormal;
  logic pp_subnormal;

  assign ds_subnormal = head[14:7] == 8'd0 && head[6:0] != 7'd0;
  assign pp_subnormal = head[30:23] == 8'd0 && head[22:16] != 7'd0;

  // Edges since power-up, which leaves every register free
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  // A tile's reset holds for at least two edges of its open gate, and the
  // scalar unit's valid pipeline keeps push low for 14 edges after it. The
  // head is judged from the third edge on.
  always_comb begin
    if (age < 2'd2)
      assume (rst);
    if (age < 2'd3)
      assume (!push);
    if (age == 2'd3) begin
      assert (!ds_subnormal);
      assert (!pp_subnormal);
    end
  end

endmodule
