// =============================================================================
// attn_result_queue.sv      Small first-in first-out result queue
// =============================================================================

module attn_result_queue #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             nonempty
);

  // Occupied entries, a thermometer from entry 0
  logic [DEPTH-1:0] filled;
  logic             pop_taken;
  logic [WIDTH-1:0] entry [DEPTH];

  assign nonempty  = filled[0];
  assign pop_taken = pop & filled[0];
  assign head      = entry[0];

  always_ff @(posedge clk) begin
    if (rst)
      filled <= '0;
    else if (pop_taken && !push)
      filled <= filled >> 1;
    else if (push && !pop_taken)
      filled <= {filled[DEPTH-2:0], 1'b1};
  end

  // Entries, oldest in entry 0, so the head is a register
  // A free entry takes push_data in every cycle, which is harmless and
  // leaves the entries without write enables.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] next_entry;

    if (i < DEPTH - 1) begin : g_shift
      assign next_entry = filled[i+1] ? entry[i+1] : push_data;
    end else begin : g_last
      assign next_entry = push_data;
    end

    always_ff @(posedge clk) begin
      if (pop_taken)
        entry[i] <= next_entry;
      else if (!filled[i])
        entry[i] <= push_data;
    end
  end

endmodule
