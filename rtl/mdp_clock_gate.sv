// Integrated clock gate, enabled in the cycle before the edge it passes.
module mdp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so that every flop shifts
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
