// =============================================================================
// attn_ds_collector.sv      dS values by position into key-ordered beats
// =============================================================================

module attn_ds_collector
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Pass start
  input  logic        start,
  input  logic [15:0] keys,
  output logic        done,

  // dS chain from tile 0
  input  logic        dsin_valid,
  input  logic [15:0] dsin_data,
  input  logic [3:0]  dsin_tag,

  // dS output
  output logic        ds_valid,
  output logic [31:0] ds_data
);

  localparam int SLOTS = 8;
  localparam int BEATS = TILES / 2;

  logic                     in_valid;
  logic [15:0]              in_data;
  logic [3:0]               in_tag;
  logic [TILES-1:0]         in_hit;
  logic [2:0]               write_slot [TILES];
  logic [15:0]              value [TILES][SLOTS];
  logic [TILES-1:0]         present [SLOTS];
  logic [SLOTS-1:0]         read_select;
  logic [SLOTS-1:0]         slot_full;
  logic [15:0]              slot_value [TILES];
  logic                     complete;
  logic                     sending;
  logic [BEATS-1:0]         beat;
  logic                     key_sent;
  logic                     key_counted;
  logic [7:0]               keys_left_low;
  logic [7:0]               keys_left_high;
  logic                     keys_left_borrow;
  logic [31:0]              beat_data;

  // ===========================================================================
  // Input register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= dsin_valid;
  end

  always_ff @(posedge clk) begin
    in_data <= dsin_data;
    in_tag  <= dsin_tag;
  end

  // ===========================================================================
  // Store by position and key slot
  // ===========================================================================

  // Each position's values arrive in key order, so a pointer per position
  // gives the key slot of the next value. Pointers and flags carry over from
  // one pass to the next: a pass ends only after its last key has been sent,
  // which leaves every pointer at the read slot and every flag clear.
  for (genvar p = 0; p < TILES; p++) begin : g_position
    assign in_hit[p] = in_valid & (in_tag == 4'(p));

    always_ff @(posedge clk) begin
      if (rst)
        write_slot[p] <= '0;
      else if (in_hit[p])
        write_slot[p] <= write_slot[p] + 1'b1;
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (in_hit[p] & (write_slot[p] == 3'(s)))
          value[p][s] <= in_data;
      end
    end

    always_comb begin
      slot_value[p] = '0;
      for (int s = 0; s < SLOTS; s++)
        if (read_select[s])
          slot_value[p] = slot_value[p] | value[p][s];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_present
    logic [TILES-1:0] set;
    logic             clear;

    for (genvar p = 0; p < TILES; p++) begin : g_set
      assign set[p] = in_hit[p] & (write_slot[p] == 3'(s));
    end

    assign clear        = key_sent & read_select[s];
    assign slot_full[s] = &present[s];

    always_ff @(posedge clk) begin
      if (rst)
        present[s] <= '0;
      else
        present[s] <= (present[s] & ~{TILES{clear}}) | set;
    end
  end

  // ===========================================================================
  // Key-ordered output
  // ===========================================================================

  // The read slot is one-hot, so the full flags need no wide select
  assign complete = |(slot_full & read_select);
  assign key_sent = sending & beat[BEATS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      sending     <= 1'b0;
      beat        <= BEATS'(1);
      read_select <= SLOTS'(1);
    end else if (sending) begin
      beat <= {beat[BEATS-2:0], beat[BEATS-1]};
      if (key_sent) begin
        sending     <= 1'b0;
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      end
    end else if (complete) begin
      sending <= 1'b1;
    end
  end

  // A key is counted a cycle after its last beat leaves the sender, which
  // keeps the count off the sender's paths. done then follows the last
  // beat on ds_data by one cycle.
  always_ff @(posedge clk) begin
    if (rst)
      key_counted <= 1'b0;
    else
      key_counted <= key_sent;
  end

  // The high byte takes the low byte's borrow a cycle later. A borrowing
  // low byte reads 0xFF meanwhile, so the count never shows zero early.
  always_ff @(posedge clk) begin
    if (start) begin
      keys_left_low  <= keys[7:0];
      keys_left_high <= keys[15:8];
    end else begin
      if (key_counted)
        keys_left_low <= keys_left_low - 1'b1;
      if (keys_left_borrow)
        keys_left_high <= keys_left_high - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      keys_left_borrow <= 1'b0;
    else
      keys_left_borrow <= key_counted & (keys_left_low == '0);
  end

  assign done = {keys_left_high, keys_left_low} == '0;

  // Beat m holds rows 2m and 2m+1
  always_comb begin
    beat_data = '0;
    for (int m = 0; m < BEATS; m++) begin
      if (beat[m])
        beat_data = beat_data | {slot_value[2*m+1], slot_value[2*m]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ds_valid <= 1'b0;
    else
      ds_valid <= sending;
  end

  always_ff @(posedge clk) begin
    ds_data <= beat_data;
  end

endmodule
