// =============================================================================
// attn_dot_lanes.sv      Exact E4M3 dot products and FP32 rounding
// =============================================================================

module attn_dot_lanes #(
  parameter int LANES = attn_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [3:0]   in_chunk,
  input  logic [63:0]  in_kv,
  input  logic [511:0] q_row,
  input  logic [511:0] do_row,
  output logic         out_valid,
  output logic [31:0]  out_s,
  output logic [31:0]  out_dp
);

  // Index 0 is the score s = q.k and index 1 the gradient dp = dO.v.
  localparam int DOTS  = 2;
  localparam int WIDTH = 43;

  // ===========================================================================
  // Beat position
  // ===========================================================================

  logic [1:0] offset;
  logic       first;
  logic       last;

  if (LANES == 2) begin : g_two_lanes
    // Each beat is presented twice, elements 0 and 1 first
    logic second;

    always_ff @(posedge clk) begin
      if (rst) begin
        second <= 1'b0;
      end
      else if (in_valid) begin
        second <= ~second;
      end
    end

    assign offset = {second, 1'b0};
    assign first  = in_valid & ~second & (in_chunk == 4'd0);
    assign last   = in_valid & second & (in_chunk == 4'd15);
  end
  else begin : g_four_lanes
    assign offset = 2'd0;
    assign first  = in_valid & (in_chunk == 4'd0);
    assign last   = in_valid & (in_chunk == 4'd15);
  end

  logic [2:1] first_delay;
  logic [5:1] last_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      last_delay  <= '0;
    end
    else begin
      first_delay <= {first_delay[1], first};
      last_delay  <= {last_delay[4:1], last};
    end
  end

  assign out_valid = last_delay[5];

  // ===========================================================================
  // Stage 1: element products
  // ===========================================================================

  logic [31:0] row_chunk [DOTS];
  logic [31:0] key_chunk [DOTS];

  // An idle cycle multiplies by zero, so the sums can run freely
  assign row_chunk[0] = q_row[32*in_chunk +: 32];
  assign row_chunk[1] = do_row[32*in_chunk +: 32];
  assign key_chunk[0] = in_valid ? in_kv[31:0] : 32'd0;
  assign key_chunk[1] = in_valid ? in_kv[63:32] : 32'd0;

  logic [7:0] significand [DOTS][LANES];
  logic [4:0] shift       [DOTS][LANES];
  logic       sign        [DOTS][LANES];
  logic       nan         [DOTS][LANES];

  logic [7:0] significand_1 [DOTS][LANES];
  logic [4:0] shift_1       [DOTS][LANES];
  logic       sign_1        [DOTS][LANES];
  logic       nan_1         [DOTS];

  for (genvar dot = 0; dot < DOTS; dot++) begin : g_dot
    logic [LANES-1:0] lane_nan;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [1:0] element;

      assign element = offset + 2'(lane);

      attn_e4m3_product u_product (
        .a           (row_chunk[dot][8*element +: 8]),
        .b           (key_chunk[dot][8*element +: 8]),
        .significand (significand[dot][lane]),
        .shift       (shift[dot][lane]),
        .sign        (sign[dot][lane]),
        .nan         (nan[dot][lane])
      );

      assign lane_nan[lane] = nan[dot][lane];

      always_ff @(posedge clk) begin
        significand_1[dot][lane] <= significand[dot][lane];
        shift_1[dot][lane]       <= shift[dot][lane];
        sign_1[dot][lane]        <= sign[dot][lane];
      end
    end

    // A NaN picked up in an idle cycle lies in the rows of the same key,
    // whose sum is then NaN anyway.
    always_ff @(posedge clk) begin
      nan_1[dot] <= |lane_nan;
    end
  end

  // ===========================================================================
  // Stage 2: aligned terms to carry-save rows
  // ===========================================================================

  // A negative term enters as its ones' complement, and the missing ones are
  // added as carry-ins in this stage and the next.
  logic [WIDTH-1:0] term [DOTS][LANES];

  logic [WIDTH-1:0] row_sum_2   [DOTS];
  logic [WIDTH-1:0] row_carry_2 [DOTS];
  logic [1:0]       row_ones_2  [DOTS];
  logic             nan_2       [DOTS];

  for (genvar dot = 0; dot < DOTS; dot++) begin : g_rows
    for (genvar lane = 0; lane < LANES; lane++) begin : g_term
      logic [WIDTH-1:0] magnitude;

      assign magnitude       = WIDTH'(significand_1[dot][lane]) << shift_1[dot][lane];
      assign term[dot][lane] = magnitude ^ {WIDTH{sign_1[dot][lane]}};
    end

    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;
    logic [1:0]       row_ones;

    if (LANES == 4) begin : g_compress
      logic [WIDTH-1:0] partial_sum;
      logic [WIDTH-1:0] partial_carry;
      logic [WIDTH-1:0] lane_0;
      logic [WIDTH-1:0] lane_1;
      logic [WIDTH-1:0] lane_2;
      logic [WIDTH-1:0] lane_3;

      assign lane_0 = term[dot][0];
      assign lane_1 = term[dot][1];
      assign lane_2 = term[dot][2];
      assign lane_3 = term[dot][3];

      assign partial_sum   = lane_0 ^ lane_1 ^ lane_2;
      assign partial_carry = {(lane_0[WIDTH-2:0] & lane_1[WIDTH-2:0])
                            | (lane_0[WIDTH-2:0] & lane_2[WIDTH-2:0])
                            | (lane_1[WIDTH-2:0] & lane_2[WIDTH-2:0]), sign_1[dot][0]};
      assign row_sum       = partial_sum ^ partial_carry ^ lane_3;
      assign row_carry     = {(partial_sum[WIDTH-2:0] & partial_carry[WIDTH-2:0])
                            | (partial_sum[WIDTH-2:0] & lane_3[WIDTH-2:0])
                            | (partial_carry[WIDTH-2:0] & lane_3[WIDTH-2:0]), sign_1[dot][1]};
      assign row_ones      = {sign_1[dot][3], sign_1[dot][2]};
    end
    else begin : g_pass
      assign row_sum   = term[dot][0];
      assign row_carry = term[dot][1];
      assign row_ones  = {sign_1[dot][1], sign_1[dot][0]};
    end

    always_ff @(posedge clk) begin
      row_sum_2[dot]   <= row_sum;
      row_carry_2[dot] <= row_carry;
      row_ones_2[dot]  <= row_ones;
      nan_2[dot]       <= nan_1[dot];
    end
  end

  // ===========================================================================
  // Stage 3: accumulate, restarting at chunk 0
  // ===========================================================================

  logic [WIDTH-1:0] total_3 [DOTS];
  logic             nan_3   [DOTS];
  logic [31:0]      result  [DOTS];

  for (genvar dot = 0; dot < DOTS; dot++) begin : g_total
    logic [WIDTH-1:0] base;
    logic [WIDTH-1:0] merge_sum;
    logic [WIDTH-1:0] merge_carry;

    assign base        = first_delay[2] ? '0 : total_3[dot];
    assign merge_sum   = row_sum_2[dot] ^ row_carry_2[dot] ^ base;
    assign merge_carry = {(row_sum_2[dot][WIDTH-2:0] & row_carry_2[dot][WIDTH-2:0])
                        | (row_sum_2[dot][WIDTH-2:0] & base[WIDTH-2:0])
                        | (row_carry_2[dot][WIDTH-2:0] & base[WIDTH-2:0]), row_ones_2[dot][0]};

    always_ff @(posedge clk) begin
      total_3[dot] <= merge_sum + merge_carry + WIDTH'(row_ones_2[dot][1]);
      nan_3[dot]   <= (nan_3[dot] & ~first_delay[2]) | nan_2[dot];
    end

    // Stages 4 and 5
    attn_fp32_from_fixed u_round (
      .clk    (clk),
      .value  (total_3[dot]),
      .nan    (nan_3[dot]),
      .result (result[dot])
    );
  end

  assign out_s  = result[0];
  assign out_dp = result[1];

endmodule
