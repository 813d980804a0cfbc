// Erasure-only short path: checks and erasure values of both codewords, two a cycle.
module mdp_correct_erasure
  import mdp_gf_pkg::*;
(
  input  logic [1:0]   phase,
  input  logic [31:0]  locator,       // Gamma_1..Gamma_4 of the marked device
  input  logic [127:0] solver,        // W[q][j] at [8(4q+j) +: 8]
  input  logic [127:0] syn,           // {cw1 S7..S0, cw0 S7..S0}
  output logic [31:0]  result         // codeword c, lane l at [16c + 8l +: 8]
);

  // phase 0  lanes T4, T5     T_k = S_k + sum Gamma_m S_(k-m)
  // phase 1  lanes T6, T7
  // phase 2  lanes Y0, Y1     Y_q = sum W[q][j] S_j
  // phase 3  lanes Y2, Y3
  logic [7:0] coefficient [2][4];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int m = 0; m < 4; m++) begin
        if (phase[1])
          coefficient[l][m] = solver[8*(4*(2*32'(phase[0]) + l) + m) +: 8];
        else
          coefficient[l][m] = locator[8*m +: 8];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_codeword
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [7:0] operand [4];
      logic [7:0] addend;
      logic [7:0] sum;

      // T lanes take S_(k-1)..S_(k-4) against Gamma_1..Gamma_4, Y lanes S_0..S_3.
      always_comb begin
        for (int m = 0; m < 4; m++) begin
          case (phase)
            2'd0:    operand[m] = syn[64*c + 8*(3+l-m) +: 8];
            2'd1:    operand[m] = syn[64*c + 8*(5+l-m) +: 8];
            default: operand[m] = syn[64*c + 8*m +: 8];
          endcase
        end
        case (phase)
          2'd0:    addend = syn[64*c + 8*(4+l) +: 8];
          2'd1:    addend = syn[64*c + 8*(6+l) +: 8];
          default: addend = 8'h00;
        endcase
        sum = addend;
        for (int m = 0; m < 4; m++)
          sum = sum ^ gf_mul(coefficient[l][m], operand[m]);
      end

      assign result[16*c + 8*l +: 8] = sum;
    end
  end

endmodule
