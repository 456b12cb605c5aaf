// =============================================================================
// attn_accum_element.sv      One BF16 stochastic-rounding accumulate update
// =============================================================================

// Additions and subtractions whose leading bits lie two or more places
// apart take the far path, whose result leads within one place of the
// larger operand, so the draw is added at both places and the right sum is
// picked afterwards. The near path keeps the other subtractions exact in
// 13 bits and normalizes them in the last stage.

module attn_accum_element (
  input  logic              clk,
  input  logic              update,
  input  logic              enable,
  input  logic [15:0]       running,
  input  logic              factor_sign,
  input  logic              factor_nan,
  input  logic              factor_inf,
  input  logic              factor_zero,
  input  logic [6:0]        factor_frac,
  input  logic signed [9:0] factor_exp,
  input  logic [7:0]        element,
  input  logic [7:0]        draw,
  output logic [15:0]       result,
  output logic [15:0]       result_next
);

  localparam logic [15:0] QUIET_NAN = 16'h7FC0;

  // ===========================================================================
  // Stage 1: operand decoding and exponent difference
  // ===========================================================================

  logic              element_nan;
  logic              element_zero;
  logic [2:0]        element_frac;
  logic signed [9:0] element_exp;
  logic signed [9:0] factor_base;
  logic signed [9:0] a_base;
  logic signed [9:0] product_exp;
  logic signed [9:0] offset;

  assign element_nan  = element[6:0] == 7'h7F;
  assign element_zero = element[6:0] == 7'd0;

  // Element normalized to 1.m
  always_comb begin
    element_frac = element[2:0];
    element_exp  = 10'(element[6:3]);
    if (element[6:3] == 4'd0) begin
      casez (element[2:0])
        3'b1??: begin
          element_frac = {element[1:0], 1'b0};
          element_exp  = 10'sd0;
        end
        3'b01?: begin
          element_frac = {element[0], 2'b0};
          element_exp  = -10'sd1;
        end
        default: begin
          element_frac = 3'd0;
          element_exp  = -10'sd2;
        end
      endcase
    end
  end

  // Biased exponent of the product's bit 10 and the offset of a's lead above
  // it. The factor's part is formed while the element is being selected.
  assign factor_base = factor_exp - 10'sd7;
  assign a_base      = 10'(running[14:7]) - factor_base;
  assign product_exp = factor_base + element_exp;
  assign offset      = a_base - element_exp;

  logic [15:0]       running_1;
  logic              update_1;
  logic              product_nan_1;
  logic              product_inf_1;
  logic              product_zero_1;
  logic              product_sign_1;
  logic [6:0]        factor_frac_1;
  logic [2:0]        element_frac_1;
  logic signed [9:0] product_exp_1;
  logic signed [9:0] offset_1;
  logic [7:0]        draw_1;

  always_ff @(posedge clk) begin
    running_1      <= running;
    update_1       <= update;
    product_nan_1  <= enable && (factor_nan || element_nan || (factor_inf && element_zero));
    product_inf_1  <= enable && factor_inf && !element_zero && !element_nan;
    product_zero_1 <= !enable || ((factor_zero || element_zero) && !factor_nan && !factor_inf && !element_nan);
    product_sign_1 <= factor_sign ^ element[7];
    factor_frac_1  <= factor_frac;
    element_frac_1 <= element_frac;
    product_exp_1  <= product_exp;
    offset_1       <= offset;
    draw_1         <= draw;
  end

  // ===========================================================================
  // Stage 2: product, alignment and near difference
  // ===========================================================================

  logic              a_sign;
  logic [7:0]        a_exp;
  logic [7:0]        a_sig;
  logic              a_zero;
  logic              a_inf;
  logic              a_nan;
  logic [7:0]        f_sig;
  logic [11:0]       row_3;
  logic [11:0]       row_2;
  logic [11:0]       row_1;
  logic [11:0]       row_0;
  logic [11:0]       product;
  logic              product_top;

  assign a_sign = running_1[15];
  assign a_exp  = running_1[14:7];
  assign a_sig  = {1'b1, running_1[6:0]};
  assign a_zero = a_exp == 8'd0;
  assign a_inf  = a_exp == 8'hFF && running_1[6:0] == 7'd0;
  assign a_nan  = a_exp == 8'hFF && running_1[6:0] != 7'd0;
  assign f_sig  = {1'b1, factor_frac_1};

  // Product rows
  assign row_3 = {1'b0, f_sig, 3'd0};
  assign row_2 = element_frac_1[2] ? {2'b0, f_sig, 2'd0} : 12'd0;
  assign row_1 = element_frac_1[1] ? {3'b0, f_sig, 1'd0} : 12'd0;
  assign row_0 = element_frac_1[0] ? {4'b0, f_sig}       : 12'd0;

  assign product     = row_3 + row_2 + row_1 + row_0;
  assign product_top = product[11];

  // Special results, and the running value itself when no update is due
  logic        nan;
  logic        special;
  logic [15:0] special_value;

  assign nan     = a_nan || product_nan_1 || (a_inf && product_inf_1 && a_sign != product_sign_1);
  assign special = !update_1 || nan || a_inf || product_inf_1 || (a_zero && product_zero_1);

  always_comb begin
    if (!update_1) begin
      special_value = running_1;
    end
    else if (nan) begin
      special_value = QUIET_NAN;
    end
    else if (a_inf) begin
      special_value = {a_sign, 8'hFF, 7'd0};
    end
    else if (product_inf_1) begin
      special_value = {product_sign_1, 8'hFF, 7'd0};
    end
    else begin
      special_value = 16'd0;
    end
  end

  // Path choice
  logic both;
  logic subtract;
  logic a_larger;
  logic close_low;
  logic close_high;
  logic near;

  assign both       = !a_zero && !product_zero_1;
  assign subtract   = both && (a_sign != product_sign_1);
  assign a_larger   = !a_zero && (product_zero_1 || offset_1 > 10'sd0);
  assign close_low  = offset_1 >= -10'sd1 && offset_1 <= 10'sd1;
  assign close_high = offset_1 >= 10'sd0 && offset_1 <= 10'sd2;
  assign near       = subtract && (product_top ? close_high : close_low);

  // Far path: the larger operand leads at window bit 17, bit 0 is sticky
  logic [11:0]       major;
  logic signed [9:0] major_exp;
  logic [4:0]        product_shift;
  logic [18:0]       product_aligned;
  logic [11:0]       product_below;
  logic signed [9:0] a_offset;
  logic [4:0]        a_shift;
  logic [18:0]       a_aligned;
  logic [7:0]        a_below;
  logic              a_sticky;
  logic [17:0]       minor_product;
  logic [17:0]       minor_a;
  logic [17:0]       minor;

  assign major     = a_larger ? {a_sig, 4'd0} : (product_top ? product : {product[10:0], 1'b0});
  assign major_exp = a_larger ? 10'(a_exp) : product_exp_1 + 10'(product_top);

  // Product below a: its bit 11 moves from window bit 18 down by the offset
  assign product_shift   = (offset_1 > 10'sd19) ? 5'd19 : offset_1[4:0];
  assign product_aligned = {product, 7'd0} >> product_shift;
  assign product_below   = ~(12'hFFF << ((product_shift > 5'd6) ? product_shift - 5'd6 : 5'd0));
  assign minor_product   = {product_aligned[17:1], |(product & product_below)};

  // a below the product: shifted before the product is known, with one spare
  // place that the product's top bit fills or not
  assign a_offset  = -offset_1;
  assign a_shift   = (a_offset > 10'sd19) ? 5'd19 : a_offset[4:0];
  assign a_aligned = {a_sig, 11'd0} >> a_shift;
  assign a_below   = ~(8'hFF << ((a_shift > 5'd11) ? a_shift - 5'd11 : 5'd0));
  assign a_sticky  = a_aligned[1] || a_aligned[0] || |(a_sig & a_below);
  assign minor_a   = product_top ? {1'b0, a_aligned[18:3], a_sticky || a_aligned[2]}
                                 : {a_aligned[18:2], a_sticky};

  assign minor = !both ? 18'd0 : (a_larger ? minor_product : minor_a);

  // Near path: a on the product's grid, both differences from the rows
  logic [13:0] a_grid;
  logic [13:0] a_minus_p;
  logic [13:0] p_minus_a;
  logic        a_above;
  logic [12:0] difference;

  always_comb begin
    case (offset_1[1:0])
      2'b11:   a_grid = {4'd0, a_sig, 2'd0};
      2'b00:   a_grid = {3'd0, a_sig, 3'd0};
      2'b01:   a_grid = {2'd0, a_sig, 4'd0};
      default: a_grid = {1'd0, a_sig, 5'd0};
    endcase
  end

  assign a_minus_p = a_grid + ~{2'd0, row_3} + ~{2'd0, row_2} + ~{2'd0, row_1} + ~{2'd0, row_0} + 14'd4;
  assign p_minus_a = {2'd0, row_3} + {2'd0, row_2} + {2'd0, row_1} + {2'd0, row_0} + ~a_grid + 14'd1;
  assign a_above   = !a_minus_p[13];
  assign difference = a_above ? a_minus_p[12:0] : p_minus_a[12:0];

  logic              special_2;
  logic [15:0]       special_value_2;
  logic              near_2;
  logic              subtract_2;
  logic              sign_2;
  logic signed [9:0] exp_2;
  logic [11:0]       major_2;
  logic [17:0]       minor_2;
  logic [12:0]       difference_2;
  logic [7:0]        draw_2;

  always_ff @(posedge clk) begin
    special_2       <= special;
    special_value_2 <= special_value;
    near_2          <= near;
    subtract_2      <= subtract;
    sign_2          <= near ? (a_above ? a_sign : product_sign_1) : (a_larger ? a_sign : product_sign_1);
    exp_2           <= near ? product_exp_1 : major_exp;
    major_2         <= major;
    minor_2         <= minor;
    difference_2    <= difference;
    draw_2          <= draw_1;
  end

  // ===========================================================================
  // Stage 3: sums with the draw, normalization and packing
  // ===========================================================================

  // Far path: the draw sits 15 places below the lead, for each possible lead
  logic [19:0] major_window;
  logic [19:0] minor_term;
  logic [19:0] sum_plain;
  logic [19:0] sum_here;
  logic [19:0] sum_moved;
  logic        moved;
  logic [8:0]  far_kept;

  assign major_window = {2'd0, major_2, 6'd0};
  assign minor_term   = subtract_2 ? ~{2'd0, minor_2} : {2'd0, minor_2};

  assign sum_plain = major_window + minor_term + 20'(subtract_2);
  assign sum_here  = major_window + minor_term + 20'(subtract_2) + {10'd0, draw_2, 2'd0};
  assign sum_moved = major_window + minor_term + 20'(subtract_2)
                   + (subtract_2 ? {11'd0, draw_2, 1'd0} : {9'd0, draw_2, 3'd0});

  assign moved    = subtract_2 ? !sum_plain[17] : sum_plain[18];
  assign far_kept = !moved ? sum_here[18:10] : (subtract_2 ? sum_moved[17:9] : sum_moved[19:11]);

  // Near path
  logic [3:0]  lead_zeros;
  logic [12:0] normalized;
  logic [5:0]  low_sum;
  logic [8:0]  near_kept;

  always_comb begin
    lead_zeros = 4'd12;
    for (int bit_index = 0; bit_index <= 12; bit_index++) begin
      if (difference_2[bit_index]) begin
        lead_zeros = 4'(12 - bit_index);
      end
    end
  end

  assign normalized = difference_2 << lead_zeros;
  assign low_sum    = {1'b0, normalized[4:0]} + {1'b0, draw_2[7:3]};
  assign near_kept  = {1'b0, normalized[12:5]} + 9'(low_sum[5]);

  // Exponents are prepared for every lead and carry, each as
  // {flush to zero, saturate to infinity, field}, before the sums settle
  function automatic logic [9:0] exponent_code(input logic signed [9:0] exponent);
    return {exponent < 10'sd1, exponent > 10'sd254, exponent[7:0]};
  endfunction

  logic [9:0]  far_down;
  logic [9:0]  far_same;
  logic [9:0]  far_up;
  logic [9:0]  far_up_2;
  logic [9:0]  near_same;
  logic [9:0]  near_up;
  logic [9:0]  far_code;
  logic [9:0]  near_code;
  logic [9:0]  code;
  logic [8:0]  kept;
  logic [6:0]  mantissa;
  logic [15:0] value;

  assign far_down  = exponent_code(exp_2 - 10'sd1);
  assign far_same  = exponent_code(exp_2);
  assign far_up    = exponent_code(exp_2 + 10'sd1);
  assign far_up_2  = exponent_code(exp_2 + 10'sd2);
  assign near_same = exponent_code(exp_2 + 10'sd2 - 10'(lead_zeros));
  assign near_up   = exponent_code(exp_2 + 10'sd3 - 10'(lead_zeros));

  always_comb begin
    case ({moved, subtract_2, far_kept[8]})
      3'b110:  far_code = far_down;
      3'b111:  far_code = far_same;
      3'b100:  far_code = far_up;
      3'b101:  far_code = far_up_2;
      3'b000,
      3'b010:  far_code = far_same;
      default: far_code = far_up;
    endcase
  end

  assign near_code = near_kept[8] ? near_up : near_same;
  assign code      = near_2 ? near_code : far_code;
  assign kept      = near_2 ? near_kept : far_kept;
  assign mantissa  = kept[8] ? 7'd0 : kept[6:0];

  always_comb begin
    if (code[9] || (near_2 && difference_2 == 13'd0)) begin
      value = 16'd0;
    end
    else if (code[8]) begin
      value = {sign_2, 8'hFF, 7'd0};
    end
    else begin
      value = {sign_2, code[7:0], mantissa};
    end
  end

  assign result_next = special_2 ? special_value_2 : value;

  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
