// =============================================================================
// attn_leading_zeros.sv      Leading zero count by a binary tree
// =============================================================================

module attn_leading_zeros #(
  parameter int WIDTH = 42,
  parameter int COUNT = 6
) (
  input  logic [WIDTH-1:0] bits,
  output logic [COUNT-1:0] count
);

  localparam int LEAVES = 1 << COUNT;

  logic [LEAVES-1:0] padded;
  logic [COUNT-1:0]  node_count [LEAVES];
  logic              node_valid [LEAVES];

  // Ones below the input stop an all-zero input at WIDTH
  assign padded = {bits, {(LEAVES - WIDTH){1'b1}}};

  // Pairs merge in place, the upper half of a pair winning when it has a one
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_valid[leaf] = padded[leaf];
      node_count[leaf] = '0;
    end
    for (int level = 0; level < COUNT; level++) begin
      for (int node = 0; node < (LEAVES >> (level + 1)); node++) begin
        if (node_valid[2*node + 1]) begin
          node_count[node] = node_count[2*node + 1];
        end
        else begin
          node_count[node] = node_count[2*node];
          node_count[node][level] = 1'b1;
        end
        node_valid[node] = node_valid[2*node + 1] | node_valid[2*node];
      end
    end
    count = node_count[0];
  end

endmodule
