// Berlekamp-Massey over a discrepancy array for one codeword, one iteration a cycle.
module mdp_correct_bm
  import mdp_gf_pkg::*;
(
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] syn,             // S7..S0
  input  logic [3:0]  checks,          // r
  input  logic        iterate,
  input  logic [3:0]  step,            // iteration k, 0..r-1
  input  logic        erasures,        // marked device: four forced steps first
  input  logic        forced,          // this step multiplies by (1 + erasure x)
  input  logic [7:0]  erasure,
  output logic [55:0] locator,         // Lambda_0..6 of the reversed syndromes
  output logic [47:0] evaluator,       // high-order Omega_0..5
  output logic [3:0]  length           // L
);

  // The array runs on the reversed syndromes S_(r-1)..S_0, whose locator has
  // its roots at alpha^position and whose Forney factor does not depend on r.
  // Cells 0..5 end with the evaluator and cells 6..12 with the locator, which
  // starts at cell r+6 and moves down one cell per iteration. The auxiliary
  // polynomial is scaled by the inverse of its discrepancy, kept from the last
  // exchange, so each cell needs one product instead of two.
  localparam int CELLS = 15;
  localparam logic [2047:0] INVERSE = gf_inverse_table();

  logic [7:0] delta [CELLS];
  logic [7:0] theta [CELLS];
  logic [7:0] scale;                   // inverse of the discrepancy at the last exchange
  logic [7:0] scale_multiple [15];     // scale times alpha^n
  logic [7:0] erasure_multiple [8];

  logic [7:0] inverse;
  logic [7:0] column [8];              // multiplier times alpha^j
  logic [7:0] delta_next [CELLS];
  logic [7:0] theta_next [CELLS];
  logic [7:0] upper [CELLS];
  logic [7:0] initial_cell [CELLS];
  logic       exchange;
  logic [4:0] margin;

  // ITERATION
  // The multiplier, delta_0 times the scale, is formed directly as the columns
  // of its product matrix from multiples of the scale register. This keeps one
  // product off the path into every cell.
  for (genvar j = 0; j < 8; j++) begin : g_erasure
    localparam logic [7:0] POWER = gf_pow(j);
    assign erasure_multiple[j] = gf_mul(erasure, POWER);
  end

  for (genvar n = 0; n < 15; n++) begin : g_multiple
    localparam logic [7:0] POWER = gf_pow(n);
    assign scale_multiple[n] = gf_mul(scale, POWER);
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (forced) begin
        column[j] = erasure_multiple[j];
      end else begin
        column[j] = 8'h00;
        for (int i = 0; i < 8; i++) begin
          if (delta[0][i])
            column[j] = column[j] ^ scale_multiple[i+j];
        end
      end
    end
  end

  assign inverse = INVERSE[8*delta[0] +: 8];
  assign margin = {1'b0, step} + (erasures ? 5'd4 : 5'd0);
  assign exchange = !forced && (delta[0] != 8'h00) && ({length, 1'b0} <= margin);

  // Forced steps keep theta equal to delta, so theta is the operand of both
  // kinds of step.
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    if (i + 1 < CELLS) begin : g_upper
      assign upper[i] = delta[i+1];
    end else begin : g_top
      assign upper[i] = 8'h00;
    end

    always_comb begin
      delta_next[i] = upper[i];
      for (int j = 0; j < 8; j++) begin
        if (theta[i][j])
          delta_next[i] = delta_next[i] ^ column[j];
      end
    end

    assign theta_next[i] = forced ? delta_next[i] : (exchange ? upper[i] : theta[i]);
  end

  // STATE
  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      if (i < 32'(checks))
        initial_cell[i] = syn[8*(32'(checks)-1-i) +: 8];
      else if (i == 32'(checks) + 6)
        initial_cell[i] = 8'h01;
      else
        initial_cell[i] = 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      delta <= initial_cell;
      theta <= initial_cell;
      scale <= 8'h01;
      length <= 4'd0;
    end else if (iterate) begin
      delta <= delta_next;
      theta <= theta_next;
      if (exchange) begin
        scale <= inverse;
        length <= margin[3:0] + 4'd1 - length;
      end else if (forced) begin
        length <= length + 4'd1;
      end
    end
  end

  // RESULT
  for (genvar m = 0; m < 7; m++) begin : g_locator
    assign locator[8*m +: 8] = delta[6+m];
  end

  for (genvar m = 0; m < 6; m++) begin : g_evaluator
    assign evaluator[8*m +: 8] = delta[m];
  end

endmodule
