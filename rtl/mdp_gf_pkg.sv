// GF(2^8) arithmetic over x^8+x^4+x^3+x^2+1 and the code constants built from it.
package mdp_gf_pkg;

  localparam int POSITIONS = 40;    // symbols per codeword

  // PRODUCT
  // With one operand constant this folds into an XOR network. Callers put a
  // shared operand first, so that its shifted copies are built only once.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted;
    logic [7:0] product;
    shifted = a;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // POWERS AND INVERSES (constants only)
  function automatic logic [7:0] gf_exp(input logic [7:0] a, input int exponent);
    logic [7:0] power;
    logic [7:0] square;
    power = 8'h01;
    square = a;
    for (int i = 0; i < 8; i++) begin
      if (exponent[i])
        power = gf_mul(power, square);
      square = gf_mul(square, square);
    end
    return power;
  endfunction

  function automatic logic [7:0] gf_pow(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0)
      reduced = reduced + 255;
    return gf_exp(8'h02, reduced);
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    return gf_exp(a, 254);
  endfunction

  // Inverse of every element, a at [8a +: 8], for use as a table.
  function automatic logic [2047:0] gf_inverse_table();
    logic [2047:0] table_bits;
    table_bits = '0;
    for (int a = 1; a < 256; a++)
      table_bits[8*a +: 8] = gf_inv(8'(a));
    return table_bits;
  endfunction

  // ERASURE LOCATOR
  // Gamma(x) = prod (1 + alpha^(first+q) x) for q < count, coefficient m at [8m +: 8].
  function automatic logic [71:0] erasure_locator(input int first, input int count);
    logic [7:0] coefficient [9];
    logic [7:0] root;
    logic [71:0] packed_locator;
    for (int m = 0; m < 9; m++)
      coefficient[m] = (m == 0) ? 8'h01 : 8'h00;
    for (int q = 0; q < count; q++) begin
      root = gf_pow(first + q);
      for (int m = 8; m > 0; m--)
        coefficient[m] = coefficient[m] ^ gf_mul(root, coefficient[m-1]);
    end
    for (int m = 0; m < 9; m++)
      packed_locator[8*m +: 8] = coefficient[m];
    return packed_locator;
  endfunction

  // ERASURE SOLUTION
  // Values of count erasures at positions first.. from syndromes S_0..S_(count-1):
  // value_q = sum_j W[q][j] S_j, W[q][j] at [8(8q+j) +: 8]. This is Forney's formula
  // with the erasure locator, expanded per syndrome.
  function automatic logic [511:0] erasure_solver(input int first, input int count);
    logic [71:0] locator;
    logic [7:0] location;
    logic [7:0] inverse_location;
    logic [7:0] derivative;
    logic [7:0] power;
    logic [7:0] scale;
    logic [7:0] sum;
    logic [7:0] inverse_power [8];
    logic [511:0] solver;
    locator = erasure_locator(first, count);
    solver = '0;
    for (int q = 0; q < count; q++) begin
      location = gf_pow(first + q);
      inverse_location = gf_inv(location);
      derivative = '0;
      power = 8'h01;
      for (int m = 1; m <= count; m++) begin
        if (m % 2 == 1)
          derivative = derivative ^ gf_mul(locator[8*m +: 8], power);
        power = gf_mul(power, inverse_location);
      end
      scale = gf_mul(location, gf_inv(derivative));
      inverse_power[0] = 8'h01;
      for (int i = 1; i < count; i++)
        inverse_power[i] = gf_mul(inverse_power[i-1], inverse_location);
      for (int j = 0; j < count; j++) begin
        sum = '0;
        for (int i = j; i < count; i++)
          sum = sum ^ gf_mul(locator[8*(i-j) +: 8], inverse_power[i]);
        solver[8*(8*q+j) +: 8] = gf_mul(scale, sum);
      end
    end
    return solver;
  endfunction

endpackage
