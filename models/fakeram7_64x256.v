// Behavioural model of the kit's fakeram7_64x256 macro, which ships with an empty stub.
module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input      [5:0] addr_in,
   input            we_in,
   input      [255:0] wd_in,
   input            clk,
   input            ce_in
);

   reg [255:0] mem [0:63];

   // Read data is defined only in the cycle after a read, as in the kit's shipped models.
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= wd_in;
         rd_out <= mem[addr_in];
      end else begin
         rd_out <= 'x;
      end
   end

endmodule
