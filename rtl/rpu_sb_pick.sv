// Round-robin picker

module rpu_sb_pick #(
  parameter int WIDTH = 64,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  input  logic [INDEX_W-1:0] last,
  output logic found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEAVES = 2 ** INDEX_W;

  logic [WIDTH-1:0] upper;
  logic [LEAVES-1:0] upper_leaf;
  logic [LEAVES-1:0] all_leaf;

  // keep the requests above the last pick
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] && INDEX_W'(i) > last;
    end
  end

  assign upper_leaf = LEAVES'(upper);
  assign all_leaf = LEAVES'(request);

  // Each heap node holds whether its subtree requests and the lowest index
  // that does, so the search is a tree of INDEX_W levels.
  logic [2*LEAVES-1:1] upper_valid;
  logic [2*LEAVES-1:1] all_valid;
  logic [INDEX_W-1:0] upper_index [2*LEAVES-1:1];
  logic [INDEX_W-1:0] all_index [2*LEAVES-1:1];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      upper_valid[LEAVES + leaf] = upper_leaf[leaf];
      all_valid[LEAVES + leaf] = all_leaf[leaf];
      upper_index[LEAVES + leaf] = INDEX_W'(leaf);
      all_index[LEAVES + leaf] = INDEX_W'(leaf);
    end
    for (int node = LEAVES - 1; node >= 1; node--) begin
      upper_valid[node] = upper_valid[2 * node] || upper_valid[2 * node + 1];
      all_valid[node] = all_valid[2 * node] || all_valid[2 * node + 1];
      upper_index[node] = upper_valid[2 * node] ? upper_index[2 * node] : upper_index[2 * node + 1];
      all_index[node] = all_valid[2 * node] ? all_index[2 * node] : all_index[2 * node + 1];
    end
  end

  // wrap to the lowest request when none is above the last pick
  assign found = all_valid[1];
  assign index = upper_valid[1] ? upper_index[1] : all_index[1];

endmodule
