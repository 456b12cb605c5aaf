// =============================================================================
// attn_mask_gen.sv      Iterative Threefry for the dropout mask draws
// =============================================================================

module attn_mask_gen (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] seed_lo,
  input  logic [31:0] seed_hi,
  input  logic [31:0] key_base,
  input  logic [14:0] head,
  input  logic [15:0] row,
  input  logic        next,
  output logic        ready,
  output logic [7:0]  draw
);

  localparam int ROUNDS = 20;

  logic [31:0] key2;
  logic [31:0] counter_x0;

  // Engine
  logic [31:0] x0;
  logic [31:0] x1;
  logic [4:0]  round;
  logic [4:0]  round_next;
  logic        running;
  logic        done;
  logic [28:0] group;
  logic [31:0] round_x0;
  logic [31:0] round_x1;
  logic [31:0] round_sum;

  // Current group
  logic [63:0] current;
  logic        current_valid;
  logic [2:0]  key_index;
  logic        last_key;
  logic        swap;

  // Banks behind clock gates
  logic        engine_enable;
  logic        engine_clk;
  logic        group_enable;
  logic        group_clk;
  logic        current_clk;

  assign key2       = 32'h1BD11BDA ^ seed_lo ^ seed_hi;
  assign counter_x0 = {1'b0, head, row};

  // Controls of the coming round are registered to keep their decoding off
  // the path through the sums. Key words are selected one-hot (k0, k1, k2).
  logic       inject;
  logic       settle;
  logic [2:0] x0_select;
  logic [2:0] x1_select;
  logic       inject_q;
  logic       settle_q;
  logic [2:0] x0_select_q;
  logic [2:0] x1_select_q;
  logic [2:0] word;

  always_comb begin
    case (round_next[4:2])
      3'd0, 3'd3: word = 3'b010;
      3'd1, 3'd4: word = 3'b100;
      default:    word = 3'b001;
    endcase
  end

  assign inject    = round_next[1:0] == 2'd3;
  assign settle    = round_next[1:0] == 2'd0;
  assign x0_select = (round_next == 5'd0) ? 3'b001 : (inject ? word : 3'b000);
  assign x1_select = settle ? word : 3'b000;

  always_ff @(posedge clk) begin
    inject_q    <= inject;
    settle_q    <= settle;
    x0_select_q <= x0_select;
    x1_select_q <= x1_select;
  end

  attn_threefry_round u_round (
    .rotation  (round[2:0]),
    .inject    (inject_q),
    .settle    (settle_q),
    .count     (settle_q ? round[4:2] : 3'd0),
    .x0_select (x0_select_q),
    .x1_select (x1_select_q),
    .key0      (seed_lo),
    .key1      (seed_hi),
    .key2      (key2),
    .x0_in     (x0),
    .x1_in     (x1),
    .x0_out    (round_x0),
    .x1_out    (round_x1),
    .x1_sum    (round_sum)
  );

  // A finished group moves up when the current one is empty or used up
  assign last_key = next && current_valid && key_index == 3'd7;
  assign swap     = done && (!current_valid || last_key);

  // Engine control
  always_comb begin
    if (start || swap) begin
      round_next = 5'd0;
    end
    else if (running) begin
      round_next = round + 5'd1;
    end
    else begin
      round_next = round;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      round   <= 5'd0;
    end
    else begin
      round <= round_next;
      if (start || swap) begin
        running <= 1'b1;
        done    <= 1'b0;
      end
      else if (running && round == 5'(ROUNDS - 1)) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // Engine data
  // The engine state, the next group and the current group are banks
  // behind clock gates. start is the tile control's register, and swap
  // decodes registers (done, current_valid, key_index and the dot lanes'
  // valid bit) in a few gates, so the enables settle early in the cycle.
  assign engine_enable = start || swap || running;
  assign group_enable  = start || swap;

  attn_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  attn_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  attn_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (start) begin
      x0 <= counter_x0;
      x1 <= {3'd0, key_base[31:3]};
    end
    else if (swap) begin
      x0 <= counter_x0;
      x1 <= {3'd0, group};
    end
    else begin
      x0 <= round_x0;
      x1 <= round_x1;
    end
  end

  always_ff @(posedge group_clk) begin
    if (start) begin
      group <= key_base[31:3] + 29'd1;
    end
    else begin
      group <= group + 29'd1;
    end
  end

  // Current group control
  always_ff @(posedge clk) begin
    if (rst || start) begin
      current_valid <= 1'b0;
      key_index     <= 3'd0;
    end
    else begin
      if (swap) begin
        current_valid <= 1'b1;
      end
      else if (last_key) begin
        current_valid <= 1'b0;
      end
      if (next && current_valid) begin
        key_index <= key_index + 3'd1;
      end
    end
  end

  // At round 20 the sum carries the last injection into word 1
  always_ff @(posedge current_clk) begin
    current <= {round_sum, x0};
  end

  assign ready = current_valid;
  assign draw  = current[8*key_index +: 8];

endmodule
