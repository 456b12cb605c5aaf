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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_pushed;
  logic                  pop_taken;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign nonempty     = count != '0;
  assign pop_taken    = pop & nonempty;
  assign count_pushed = count + COUNT_BITS'(push);
  assign head         = entry[0];

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (pop_taken)
      count <= count_pushed - 1'b1;
    else
      count <= count_pushed;
  end

  // Entries, oldest in entry 0, so the head is a register
  // Each entry prepares its value with and without a pop, and the pop only
  // selects between them, to keep its wide fan-out off the long path.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] hold_value;
    logic [WIDTH-1:0] shift_value;

    assign hold_value = (push && count == COUNT_BITS'(i)) ? push_data : entry[i];

    if (i < DEPTH - 1) begin : g_shift
      assign shift_value = (push && count == COUNT_BITS'(i + 1)) ? push_data : entry[i+1];
    end else begin : g_last
      assign shift_value = push_data;
    end

    always_ff @(posedge clk) begin
      if (pop_taken)
        entry[i] <= shift_value;
      else
        entry[i] <= hold_value;
    end
  end

endmodule
