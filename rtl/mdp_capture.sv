// Capture log: records every final read result and freezes for read-out.
module mdp_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RESULTS
  input  logic         log_valid,
  input  logic [127:0] log_entry,

  // CONTROL AND STATUS
  input  logic         enable,
  input  logic         freeze_on_error,
  input  logic         freeze,
  input  logic         unfreeze,
  output logic         frozen,
  output logic [7:0]   next,
  output logic         wrapped,
  output logic         froze,                // one cycle as the log freezes

  // READ-OUT
  input  logic         read,
  input  logic [7:0]   read_entry,
  output logic [127:0] read_data,

  // LOG MEMORY
  output logic         memory_ce,
  output logic         memory_we,
  output logic [7:0]   memory_addr,
  output logic [127:0] memory_wdata,
  input  logic [127:0] memory_rdata
);

  logic         pending;
  logic [127:0] entry;
  logic         entry_clk;
  logic         accept;
  logic         stop_after;

  // An uncorrectable entry that freezes the log keeps later results out of the register,
  // so that it is the last entry written.
  assign stop_after = pending && freeze_on_error && entry[41:40] == 2'd3;
  assign accept = log_valid && enable && !frozen && !stop_after;

  // CAPTURE REGISTER
  mdp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= log_entry;
  end

  // WRITE AND FREEZE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      frozen <= 1'b0;
      froze <= 1'b0;
      next <= '0;
      wrapped <= 1'b0;
    end else begin
      pending <= accept;
      froze <= 1'b0;
      if (pending) begin
        next <= next + 8'd1;
        if (next == 8'hFF)
          wrapped <= 1'b1;
      end
      if ((stop_after || freeze) && !frozen) begin
        frozen <= 1'b1;
        froze <= 1'b1;
      end
      if (unfreeze) begin
        frozen <= 1'b0;
        froze <= 1'b0;
        next <= '0;
        wrapped <= 1'b0;
      end
    end
  end

  assign memory_ce = pending || read;
  assign memory_we = pending;
  assign memory_addr = pending ? next : read_entry;
  assign memory_wdata = entry;
  assign read_data = memory_rdata;

endmodule
