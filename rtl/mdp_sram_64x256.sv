// Single-port 64x256 SRAM behind the kit's fakeram7_64x256 macro.
module mdp_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
