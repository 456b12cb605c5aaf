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
  logic [2:0]               read_slot;
  logic [15:0]              slot_value [TILES];
  logic                     complete;
  logic                     sending;
  logic [BEATS-1:0]         beat;
  logic                     key_sent;
  logic                     key_counted;
  logic [15:0]              keys_left;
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
  // gives the key slot of the next value.
  for (genvar p = 0; p < TILES; p++) begin : g_position
    assign in_hit[p] = in_valid & (in_tag == 4'(p));

    always_ff @(posedge clk) begin
      if (rst | start)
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

    assign slot_value[p] = value[p][read_slot];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_present
    logic [TILES-1:0] set;
    logic             clear;

    for (genvar p = 0; p < TILES; p++) begin : g_set
      assign set[p] = in_hit[p] & (write_slot[p] == 3'(s));
    end

    assign clear = key_sent & (read_slot == 3'(s));

    always_ff @(posedge clk) begin
      if (rst | start)
        present[s] <= '0;
      else
        present[s] <= (present[s] & ~{TILES{clear}}) | set;
    end
  end

  // ===========================================================================
  // Key-ordered output
  // ===========================================================================

  assign complete = &present[read_slot];
  assign key_sent = sending & beat[BEATS-1];

  always_ff @(posedge clk) begin
    if (rst | start) begin
      sending   <= 1'b0;
      beat      <= BEATS'(1);
      read_slot <= '0;
    end else if (sending) begin
      beat <= {beat[BEATS-2:0], beat[BEATS-1]};
      if (key_sent) begin
        sending   <= 1'b0;
        read_slot <= read_slot + 1'b1;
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

  always_ff @(posedge clk) begin
    if (start)
      keys_left <= keys;
    else if (key_counted)
      keys_left <= keys_left - 1'b1;
  end

  assign done = keys_left == '0;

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
