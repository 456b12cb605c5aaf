// =============================================================================
// attn_reg_file.sv      Register port, map and START request
// =============================================================================

module attn_reg_file
  import attn_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        rst_sync_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // Crossing to the core
  output logic        request,
  output logic        notice_ack,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic        core_notice,
  input  logic        core_notice_request,

  // Parameters, held while a request is pending
  output logic [15:0] keys,
  output logic [3:0]  rows,
  output logic [31:0] scale,
  output logic [31:0] drop_factor,
  output logic [7:0]  drop_threshold,
  output logic [31:0] seed_lo,
  output logic [31:0] seed_hi,
  output logic [14:0] head,
  output logic [15:0] row_base,
  output logic [31:3] key_base
);

  // ===========================================================================
  // Register map, word addresses
  // ===========================================================================

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CONTROL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_KEYS           = 10'h004;
  localparam logic [9:0] ADDR_ROWS           = 10'h005;
  localparam logic [9:0] ADDR_SCALE          = 10'h006;
  localparam logic [9:0] ADDR_DROP_FACTOR    = 10'h007;
  localparam logic [9:0] ADDR_DROP_THRESHOLD = 10'h008;
  localparam logic [9:0] ADDR_SEED_LO        = 10'h009;
  localparam logic [9:0] ADDR_SEED_HI        = 10'h00A;
  localparam logic [9:0] ADDR_HEAD           = 10'h00B;
  localparam logic [9:0] ADDR_ROW_BASE       = 10'h00C;
  localparam logic [9:0] ADDR_KEY_BASE       = 10'h00D;

  localparam logic [31:0] ID_VALUE = {16'h4147, 8'(TILES), 8'(LANES)};

  logic        rst;
  logic [1:0]  warm;
  logic        ack;
  logic        take;
  logic        write;
  logic [9:0]  word;
  logic        parameter_hit;
  logic        start_write;
  logic        start_invalid;
  logic        start_accept;
  logic        start_error;
  logic        parameter_write;
  logic        parameter_error;
  logic        error_clear;
  logic        pending;
  logic        error;
  logic        ack_seen;
  logic        busy_seen;
  logic        core_reset;
  logic        notice_seen;
  logic        taken;
  logic [31:0] status;
  logic [31:0] read_value;

  assign rst = ~rst_sync_n;

  // ===========================================================================
  // Status synchronizers
  // ===========================================================================

  attn_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (cfg_clk),
    .d   ({core_notice_request, core_notice, core_busy, core_ack}),
    .q   ({notice_seen, core_reset, busy_seen, ack_seen})
  );

  // ===========================================================================
  // Port protocol
  // ===========================================================================

  // Requests wait two cycles after the reset synchronizer releases, so the
  // status synchronizers hold the core's state before the first read. The
  // assertion clears it at once, so no request is taken at the edge where
  // the reset arrives.
  always_ff @(posedge cfg_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      warm <= '0;
    else
      warm <= {warm[0], 1'b1};
  end

  assign take = reg_req & ~ack & warm[1];

  // The port takes reg_ack straight from this register, which the
  // asynchronous assertion of the reset clears at once.
  always_ff @(posedge cfg_clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      ack <= 1'b0;
    else
      ack <= take;
  end

  assign reg_ack = ack;

  // ===========================================================================
  // Write outcomes
  // ===========================================================================

  assign word  = reg_addr[11:2];
  assign write = take & reg_write;

  assign parameter_hit = (word >= ADDR_KEYS) & (word <= ADDR_KEY_BASE);

  assign start_write   = write & (word == ADDR_CONTROL) & reg_wdata[0] & ~core_reset;
  assign start_invalid = (keys == '0) | (rows == '0) | (rows > 4'(TILES));
  assign start_accept  = start_write & ~pending & ~start_invalid;
  assign start_error   = start_write & (pending | start_invalid);

  assign parameter_write = write & parameter_hit & ~pending;
  assign parameter_error = write & parameter_hit & pending;

  assign error_clear = write & (word == ADDR_STATUS) & reg_wdata[3];

  always_ff @(posedge cfg_clk) begin
    if (rst)
      error <= 1'b0;
    else if (start_error | parameter_error)
      error <= 1'b1;
    else if (error_clear)
      error <= 1'b0;
  end

  // ===========================================================================
  // START request and reset notice
  // ===========================================================================

  // The request rises only once the previous acknowledge has fallen, and
  // falls on the acknowledge or while the core reports a reset.
  assign taken = request & ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (rst)
      pending <= 1'b0;
    else if (start_accept)
      pending <= 1'b1;
    else if (taken | core_reset)
      pending <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (rst)
      request <= 1'b0;
    else
      request <= pending & ~taken & ~core_reset & (request | ~ack_seen);
  end

  always_ff @(posedge cfg_clk) begin
    if (rst)
      notice_ack <= 1'b0;
    else
      notice_ack <= notice_seen;
  end

  // ===========================================================================
  // Parameter registers, no reset
  // ===========================================================================

  always_ff @(posedge cfg_clk) begin
    if (parameter_write) begin
      case (word)
        ADDR_KEYS:           keys           <= reg_wdata[15:0];
        ADDR_ROWS:           rows           <= reg_wdata[3:0];
        ADDR_SCALE:          scale          <= reg_wdata;
        ADDR_DROP_FACTOR:    drop_factor    <= reg_wdata;
        ADDR_DROP_THRESHOLD: drop_threshold <= reg_wdata[7:0];
        ADDR_SEED_LO:        seed_lo        <= reg_wdata;
        ADDR_SEED_HI:        seed_hi        <= reg_wdata;
        ADDR_HEAD:           head           <= reg_wdata[14:0];
        ADDR_ROW_BASE:       row_base       <= reg_wdata[15:0];
        ADDR_KEY_BASE:       key_base       <= reg_wdata[31:3];
        default: ;
      endcase
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  assign status = {28'd0, error, core_reset, pending, pending | ack_seen | busy_seen};

  always_comb begin
    case (word)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_STATUS:         read_value = status;
      ADDR_KEYS:           read_value = {16'd0, keys};
      ADDR_ROWS:           read_value = {28'd0, rows};
      ADDR_SCALE:          read_value = scale;
      ADDR_DROP_FACTOR:    read_value = drop_factor;
      ADDR_DROP_THRESHOLD: read_value = {24'd0, drop_threshold};
      ADDR_SEED_LO:        read_value = seed_lo;
      ADDR_SEED_HI:        read_value = seed_hi;
      ADDR_HEAD:           read_value = {17'd0, head};
      ADDR_ROW_BASE:       read_value = {16'd0, row_base};
      ADDR_KEY_BASE:       read_value = {key_base, 3'd0};
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    reg_rdata <= (take & ~reg_write) ? read_value : '0;
  end

endmodule
