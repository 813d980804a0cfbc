// Read syndromes of a burst, from its two DFI halves in consecutive cycles.
module mdp_syndrome
  import mdp_gf_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         half_valid,
  input  logic         half_second,
  input  logic [319:0] half_data,
  output logic         syn_valid,
  output logic [127:0] syn
);

  // Bit i of the symbol at position n adds alpha^(j*n+i) to S_j, so bits of
  // equal exponent are summed before the reduction to a symbol. One engine
  // serves both halves. It has the positions of the first half (4d and 4d+1),
  // and the sums of the second half, two positions higher, are raised by
  // alpha^(2j).
  function automatic logic [319:0] group_mask(input int codeword, input int j, input int exponent);
    logic [319:0] mask;
    int half_position;
    int position;
    mask = '0;
    for (int d = 0; d < 10; d++) begin
      for (int h = 0; h < 2; h++) begin
        half_position = 2 * h + codeword;
        position = 4 * d + h;
        for (int i = 0; i < 8; i++) begin
          if ((j * position + i) % 255 == exponent)
            mask[40 * (2 * half_position + i / 4) + 4 * d + i % 4] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  logic [127:0] partial;    // one half, positions 4d and 4d+1
  logic [127:0] raised;     // the same sums at positions 4d+2 and 4d+3
  logic [127:0] syn_next;
  logic         syn_clk;

  // HALF SYNDROMES
  for (genvar c = 0; c < 2; c++) begin : g_codeword
    for (genvar j = 0; j < 8; j++) begin : g_syndrome
      logic [254:0] group;

      for (genvar e = 0; e < 255; e++) begin : g_group
        localparam logic [319:0] MASK = group_mask(c, j, e);
        if (MASK != '0) begin : g_used
          assign group[e] = ^(half_data & MASK);
        end else begin : g_empty
          assign group[e] = 1'b0;
        end
      end

      mdp_codec_reduce u_reduce (
        .terms (group),
        .value (partial[64*c + 8*j +: 8])
      );

      assign raised[64*c + 8*j +: 8] = gf_mul(partial[64*c + 8*j +: 8], gf_pow(2 * j));
    end
  end

  // SUM OF HALVES
  assign syn_next = half_second ? (syn ^ raised) : partial;

  mdp_clock_gate u_syn_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gclk        (syn_clk)
  );

  always_ff @(posedge syn_clk) begin
    syn <= syn_next;
  end

  always_ff @(posedge clk) begin
    syn_valid <= half_valid & half_second;
  end

endmodule
