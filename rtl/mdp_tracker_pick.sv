// Round-robin pick of one request, over a binary tree of two-way choices.
module mdp_tracker_pick #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] requests,
  input  logic             advance,      // the pick is taken this cycle
  output logic [WIDTH-1:0] pick,         // one-hot
  output logic             any
);

  function automatic int leaves_for(input int width);
    int leaves;
    leaves = 1;
    while (leaves < width)
      leaves = leaves * 2;
    return leaves;
  endfunction

  localparam int LEAVES = leaves_for(WIDTH);

  // Node k has children 2k and 2k+1, and node LEAVES + i is request i. Each node prefers
  // the side that it did not grant last, so a request that stays up is picked before
  // LEAVES other picks have passed it.
  logic [2*LEAVES-1:1] node_any;
  logic [2*LEAVES-1:1] grant;
  logic [LEAVES-1:1]   right;
  logic [LEAVES-1:1]   prefer_right;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < WIDTH) begin : g_used
      assign node_any[LEAVES + i] = requests[i];
    end else begin : g_unused
      assign node_any[LEAVES + i] = 1'b0;
    end
  end

  for (genvar k = 1; k < LEAVES; k++) begin : g_node
    assign node_any[k] = node_any[2*k] | node_any[2*k+1];
    assign right[k] = node_any[2*k+1] && (!node_any[2*k] || prefer_right[k]);
    assign grant[2*k] = grant[k] && !right[k];
    assign grant[2*k+1] = grant[k] && right[k];
  end

  assign grant[1] = node_any[1];
  assign any = node_any[1];
  assign pick = grant[LEAVES +: WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_right <= '0;
    end else if (advance) begin
      for (int k = 1; k < LEAVES; k++) begin
        if (grant[k])
          prefer_right[k] <= !right[k];
      end
    end
  end

endmodule
