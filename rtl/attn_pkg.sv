// =============================================================================
// attn_pkg.sv      Shared sizes of the attention-gradient block
// =============================================================================

package attn_pkg;

  // Sizing
  localparam int LANES      = 4;
  localparam int TILES      = 12;
  localparam int ELEMENTS   = 64;
  localparam int CHUNKS     = 16;

  // Stream timing
  localparam int TILE_CYCLES   = 5;
  localparam int BLOCK_LATENCY = 1 + TILES * TILE_CYCLES - 1;
  localparam int ACC_DELAY_SLOTS = 3;

  // Load word addresses
  localparam logic [7:0] LOAD_PARAM_0 = 8'h00;
  localparam logic [7:0] LOAD_PARAM_1 = 8'h01;
  localparam logic [7:0] LOAD_PARAM_2 = 8'h02;
  localparam logic [7:0] LOAD_PARAM_3 = 8'h03;
  localparam logic [7:0] LOAD_ROW     = 8'h20;
  localparam int         ROW_WORDS    = 17;

endpackage
