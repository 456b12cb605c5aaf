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
  logic [COUNT_BITS-1:0] count_after_pop;
  logic                  pop_taken;
  logic [WIDTH-1:0]      entry [DEPTH];

  assign nonempty        = count != '0;
  assign pop_taken       = pop & nonempty;
  assign count_after_pop = count - COUNT_BITS'(pop_taken);
  assign head            = entry[0];

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count_after_pop + COUNT_BITS'(push);
  end

  // Entries, oldest in entry 0
  // A push lands behind the entries that remain after this cycle's pop, so
  // the head is always a register.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take_push;

    assign take_push = push & (count_after_pop == COUNT_BITS'(i));

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (take_push)
          entry[i] <= push_data;
        else if (pop_taken)
          entry[i] <= entry[i+1];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (take_push)
          entry[i] <= push_data;
      end
    end
  end

endmodule
