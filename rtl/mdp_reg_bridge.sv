// Register port bridge: four-phase handshake from cfg_clk into the mclk register file.
module mdp_reg_bridge (
  // CFG_CLK SIDE
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,     // bits 31:30 are reserved in every register
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        reg_irq,

  // MCLK SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [29:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_err,
  input  logic        irq
);

  logic        request;           // cfg_clk, crosses to mclk
  logic        held_write;
  logic [11:0] held_addr;
  logic [29:0] held_wdata;
  logic        ack_seen;

  logic        request_seen;
  logic        acknowledge;       // mclk, crosses to cfg_clk
  logic        busy;
  logic [31:0] answer_rdata;
  logic        answer_err;

  // CFG_CLK HANDSHAKE
  // A transfer starts only while the synchronized acknowledge is low. The mclk half keeps
  // its acknowledge high while an access abandoned by cfg_rst_n runs on, and this
  // synchronizer is left out of cfg_rst_n, so after the reset the next transfer and its
  // payload wait until that access has ended.
  // The request falls in the edge that raises reg_ack, not when the master lowers reg_req.
  // An acknowledge caught just before an mclk reset is then withdrawn within 3 cfg_clk
  // cycles, so the mclk half never runs the transfer again after the reset.
  mdp_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (ack_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end else if (!request && !reg_ack) begin
      request <= reg_req && !ack_seen;
    end else if (!reg_ack) begin
      request <= !ack_seen;
      reg_ack <= ack_seen;
      reg_rdata <= ack_seen ? answer_rdata : '0;
      reg_err <= ack_seen && answer_err;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_err <= 1'b0;
    end
  end

  // The payload is captured when the transfer starts and stays steady while the request
  // is high, so the mclk side samples it without a synchronizer.
  always_ff @(posedge cfg_clk) begin
    if (!request && !reg_ack && reg_req && !ack_seen) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata[29:0];
    end
  end

  // INTERRUPT
  mdp_sync u_irq_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (irq),
    .q     (reg_irq)
  );

  // MCLK HANDSHAKE
  mdp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_seen && !acknowledge && !busy;
      if (request_seen && !acknowledge && !busy)
        busy <= 1'b1;
      if (access_done)
        busy <= 1'b0;
      if (request_seen)
        acknowledge <= acknowledge || access_done;
      else
        acknowledge <= busy && !access_done;     // request withdrawn by cfg_rst_n
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      answer_rdata <= access_rdata;
      answer_err <= access_err;
    end
  end

  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

endmodule
