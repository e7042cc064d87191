// ============================================================================
// lowest_one.sv : tree search for the lowest set bit
// ============================================================================

module lowest_one #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int INDEX_WIDTH = $clog2(WIDTH);
  localparam int LEAVES      = 1 << INDEX_WIDTH;

  logic                   node_found [2*LEAVES];
  logic [INDEX_WIDTH-1:0] node_index [2*LEAVES];

  // Node n has children 2n and 2n+1, the left one holding the lower bits
  always_comb begin
    node_found[0] = 1'b0;
    node_index[0] = '0;
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node_found[LEAVES + leaf] = (leaf < WIDTH) ? bits[leaf % WIDTH] : 1'b0;
      node_index[LEAVES + leaf] = leaf[INDEX_WIDTH-1:0];
    end
    for (int node = LEAVES - 1; node >= 1; node--) begin
      node_found[node] = node_found[2*node] || node_found[2*node + 1];
      node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node + 1];
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
