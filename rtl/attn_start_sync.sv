// =============================================================================
// attn_start_sync.sv      Core side of the START and reset handshakes
// =============================================================================

module attn_start_sync (
  input  logic clk,
  input  logic rst,

  // From the configuration domain
  input  logic request,
  input  logic notice_ack,

  // To the configuration domain
  output logic ack,
  output logic notice,
  output logic notice_request,

  // Sequencer
  input  logic idle,
  output logic take
);

  logic request_seen;
  logic notice_ack_seen;
  logic armed;
  logic notice_done;

  attn_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({notice_ack, request}),
    .q   ({notice_ack_seen, request_seen})
  );

  // ===========================================================================
  // START request and acknowledge
  // ===========================================================================

  // A request is taken only after it has been seen low since the last reset
  // or take, so a request that was acknowledged before a reset never runs twice.
  assign take = idle & request_seen & armed & ~notice;

  always_ff @(posedge clk) begin
    if (rst | take)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (take)
      ack <= 1'b1;
    else if (!request_seen)
      ack <= 1'b0;
  end

  // ===========================================================================
  // Reset notice
  // ===========================================================================

  // The notice is set by every reset and held until a complete four-phase
  // handshake on notice_request has followed it. notice_request keeps running
  // through the core reset, so it has no reset, and rises only after the
  // previous acknowledge has fallen, which can take a round trip when a reset
  // follows a handshake closely. The configuration domain reads the notice
  // itself, so CORE_RESET stays high over that round trip.
  assign notice_done = notice_request & notice_ack_seen;

  always_ff @(posedge clk) begin
    if (rst)
      notice <= 1'b1;
    else if (notice_done)
      notice <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (notice_done)
      notice_request <= 1'b0;
    else if (notice & ~notice_ack_seen)
      notice_request <= 1'b1;
  end

endmodule
