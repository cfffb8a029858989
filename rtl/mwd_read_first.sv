// Lowest set bit of a request vector, found by a binary tree
module mwd_read_first #(
  parameter int WIDTH = 64,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  output logic               any,
  output logic [INDEX_W-1:0] index
);

  // Node j of each level is built from nodes 2j and 2j+1 of the level below, in place.
  always_comb begin
    logic [WIDTH-1:0]              level_any;
    logic [WIDTH-1:0][INDEX_W-1:0] level_index;
    level_any = request;
    level_index = '0;
    for (int level = 0; level < INDEX_W; level++) begin
      for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
        if (level_any[2*node]) begin
          level_index[node] = level_index[2*node];
        end else begin
          level_index[node] = level_index[2*node+1] | (INDEX_W'(1) << level);
        end
        level_any[node] = level_any[2*node] | level_any[2*node+1];
      end
    end
    any = level_any[0];
    index = level_index[0];
  end

endmodule
