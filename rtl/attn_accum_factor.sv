// =============================================================================
// attn_accum_factor.sv      BF16 factor decoding for the accumulate lanes
// =============================================================================

module attn_accum_factor (
  input  logic [14:0]       magnitude,
  output logic              nan,
  output logic              inf,
  output logic              zero,
  output logic [6:0]        frac,
  output logic signed [9:0] exponent
);

  assign nan  = magnitude[14:7] == 8'hFF && magnitude[6:0] != 7'd0;
  assign inf  = magnitude[14:7] == 8'hFF && magnitude[6:0] == 7'd0;
  assign zero = magnitude[14:0] == 15'd0;

  // Normalized to 1.f with the biased exponent of the lead; subnormals stay exact
  always_comb begin
    frac     = magnitude[6:0];
    exponent = 10'(magnitude[14:7]);
    if (magnitude[14:7] == 8'd0) begin
      casez (magnitude[6:0])
        7'b1??????: begin
          frac     = {magnitude[5:0], 1'b0};
          exponent = 10'sd0;
        end
        7'b01?????: begin
          frac     = {magnitude[4:0], 2'b0};
          exponent = -10'sd1;
        end
        7'b001????: begin
          frac     = {magnitude[3:0], 3'b0};
          exponent = -10'sd2;
        end
        7'b0001???: begin
          frac     = {magnitude[2:0], 4'b0};
          exponent = -10'sd3;
        end
        7'b00001??: begin
          frac     = {magnitude[1:0], 5'b0};
          exponent = -10'sd4;
        end
        7'b000001?: begin
          frac     = {magnitude[0], 6'b0};
          exponent = -10'sd5;
        end
        default: begin
          frac     = 7'd0;
          exponent = -10'sd6;
        end
      endcase
    end
  end

endmodule
