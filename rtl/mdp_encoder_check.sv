// Check symbols of one codeword from the first CHECKS syndromes of its message.
module mdp_encoder_check
  import mdp_gf_pkg::*;
#(
  parameter int CHECKS = 8
) (
  input  logic [8*CHECKS-1:0] syn,
  output logic [8*CHECKS-1:0] check    // symbol q at position 40-CHECKS+q
);

  localparam logic [511:0] SOLVER = erasure_solver(POSITIONS - CHECKS, CHECKS);

  // Bit b of check q as a mask over the syndrome bits.
  function automatic logic [8*CHECKS-1:0] check_mask(input int q, input int b);
    logic [8*CHECKS-1:0] mask;
    logic [7:0] column;
    for (int j = 0; j < CHECKS; j++) begin
      for (int k = 0; k < 8; k++) begin
        column = gf_mul(SOLVER[8*(8*q+j) +: 8], 8'(1 << k));
        mask[8*j + k] = column[b];
      end
    end
    return mask;
  endfunction

  for (genvar q = 0; q < CHECKS; q++) begin : g_check
    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [8*CHECKS-1:0] MASK = check_mask(q, b);
      assign check[8*q + b] = ^(syn & MASK);
    end
  end

endmodule
