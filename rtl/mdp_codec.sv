// Reed-Solomon codec of the sub-channel: read syndromes and write encoder.
module mdp_codec (
  input  logic         clk,
  input  logic         scan_en,

  // READ SIDE
  input  logic         rd_half_valid,
  input  logic         rd_half_second,    // 0 first half of a burst, 1 second half
  input  logic [319:0] rd_half_data,
  output logic         rd_syn_valid,      // E3
  output logic [127:0] rd_syn,            // {cw1 S7..S0, cw0 S7..S0}

  // WRITE SIDE
  input  logic         wr_msg_valid,
  input  logic [1:0]   wr_msg_r,          // r code
  input  logic [639:0] wr_msg,            // burst with every check symbol zero
  output logic         wr_burst_valid,    // W4
  output logic [639:0] wr_burst
);

  mdp_syndrome u_syndrome (
    .clk         (clk),
    .scan_en     (scan_en),
    .half_valid  (rd_half_valid),
    .half_second (rd_half_second),
    .half_data   (rd_half_data),
    .syn_valid   (rd_syn_valid),
    .syn         (rd_syn)
  );

  mdp_encoder u_encoder (
    .clk         (clk),
    .scan_en     (scan_en),
    .msg_valid   (wr_msg_valid),
    .msg_r       (wr_msg_r),
    .msg         (wr_msg),
    .burst_valid (wr_burst_valid),
    .burst       (wr_burst)
  );

endmodule
