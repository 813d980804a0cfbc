// Single-port 128x64 SRAM behind the kit's fakeram7_128x64 macro.
module mdp_sram_128x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
