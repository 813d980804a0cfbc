// Reset synchronizer: asserts and releases the local reset on clk edges.
module mdp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The raw reset enters as data because the kit's scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
