// Sum of alpha^e over the set bits e of a 255-bit vector, as one GF(2^8) symbol.
module mdp_codec_reduce
  import mdp_gf_pkg::*;
(
  input  logic [254:0] terms,
  output logic [7:0]   value
);

  // The terms form a binary polynomial in alpha. It is first folded with
  // x^100 = x^4 + 1, x^50 = x^2 + 1 and x^25 = x + 1, which hold at alpha
  // because x^25 + x + 1 is a multiple of x^8 + x^4 + x^3 + x^2 + 1. A fold
  // costs about two XORs a term, against four for the direct reduction, which
  // is kept for the last 25 terms. Constant-zero terms drop out in synthesis.

  // x^exponent mod (x^degree + x^middle + 1), bit t for x^t
  function automatic logic [254:0] fold(input int exponent, input int degree, input int middle);
    logic [254:0] remainder;
    remainder = '0;
    remainder[exponent] = 1'b1;
    for (int t = 254; t >= degree; t--) begin
      if (remainder[t]) begin
        remainder[t] = 1'b0;
        remainder[t - degree + middle] = ~remainder[t - degree + middle];
        remainder[t - degree] = ~remainder[t - degree];
      end
    end
    return remainder;
  endfunction

  // Inputs of output term t of a fold to degree below DEGREE.
  function automatic logic [254:0] fold_mask(input int t, input int width, input int degree, input int middle);
    logic [254:0] mask;
    logic [254:0] remainder;
    mask = '0;
    for (int e = 0; e < width; e++) begin
      remainder = fold(e, degree, middle);
      mask[e] = remainder[t];
    end
    return mask;
  endfunction

  function automatic logic [24:0] power_row(input int b);
    logic [24:0] row;
    logic [7:0] power;
    for (int e = 0; e < 25; e++) begin
      power = gf_pow(e);
      row[e] = power[b];
    end
    return row;
  endfunction

  logic [99:0] below100;
  logic [49:0] below50;
  logic [24:0] below25;

  // FOLDS
  for (genvar t = 0; t < 100; t++) begin : g_fold100
    localparam logic [254:0] MASK = fold_mask(t, 255, 100, 4);
    assign below100[t] = ^(terms & MASK);
  end

  for (genvar t = 0; t < 50; t++) begin : g_fold50
    localparam logic [99:0] MASK = 100'(fold_mask(t, 100, 50, 2));
    assign below50[t] = ^(below100 & MASK);
  end

  for (genvar t = 0; t < 25; t++) begin : g_fold25
    localparam logic [49:0] MASK = 50'(fold_mask(t, 50, 25, 1));
    assign below25[t] = ^(below50 & MASK);
  end

  // LAST REDUCTION
  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [24:0] ROW = power_row(b);
    assign value[b] = ^(below25 & ROW);
  end

endmodule
