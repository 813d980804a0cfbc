module mdp_tb_regs
  import mdp_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_in_reset,      // the block's cfg_clk reset has taken hold
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err,
  input  logic        reg_irq
);

  // The master drives and samples on the falling edge of cfg_clk, half a cycle from
  // the block's sampling edge, so that no simulator can order a change of reg_req
  // against the edge that samples it. Limits count falling edges from the change of reg_req.
  localparam int ACK_RISE_EDGES = 6;
  localparam int ACK_FALL_EDGES = 4;

  int          rise_limit = ACK_RISE_EDGES;
  bit          open = 0;              // from raising reg_req until reg_ack has fallen

  always @(posedge cfg_clk) begin
    // reg_ack may still rise while the cfg_clk reset goes through its synchronizer
    if (cfg_armed && reg_ack && !open && cfg_rst_n)
      tb_fail("reg_ack high with no transfer open");
    if (cfg_in_reset && (reg_ack || reg_err || reg_rdata != 0 || reg_irq))
      tb_fail("register port outputs not low while cfg_rst_n holds the cfg_clk domain in reset");
  end

  // Raise a request; the caller then waits for the acknowledge.
  task automatic raise(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge cfg_clk);
    open = 1;
    reg_req <= 1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
  endtask

  // Wait for reg_ack, at most limit sampled edges; 0 when it never came.
  task automatic wait_ack(input int limit, output bit acked, output logic [31:0] rdata, output bit err);
    acked = 0;
    rdata = 0;
    err = 0;
    for (int edges = 0; edges < limit; edges++) begin
      @(negedge cfg_clk);
      if (reg_ack) begin
        acked = 1;
        rdata = reg_rdata;
        err = reg_err;
        break;
      end
    end
  endtask

  task automatic lower(input int limit, output bit fell);
    reg_req <= 0;
    fell = 0;
    for (int edges = 0; edges < limit; edges++) begin
      @(negedge cfg_clk);
      if (!reg_ack) begin
        fell = 1;
        open = 0;
        break;
      end
    end
  endtask

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err);
    bit acked;
    bit fell;
    raise(write, addr, wdata);
    wait_ack(rise_limit, acked, rdata, err);
    if (!acked) begin
      tb_fail($sformatf("reg_ack did not rise within %0d cfg_clk cycles of a %0s of 0x%03h", rise_limit,
                        write ? "write" : "read", addr));
      wait_ack(2000, acked, rdata, err);
    end
    if (write && rdata != 0 && acked)
      tb_fail($sformatf("reg_rdata 0x%08h on a write of 0x%03h", rdata, addr));
    lower(ACK_FALL_EDGES, fell);
    if (!fell) begin
      tb_fail($sformatf("reg_ack did not fall within %0d cfg_clk cycles of reg_req falling (0x%03h)",
                        ACK_FALL_EDGES, addr));
      lower(2000, fell);
    end
    if (trace)
      $display("TRACE %0d register %0s 0x%03h data 0x%08h err %0d", cycle, write ? "write" : "read", addr,
               write ? wdata : rdata, err);
  endtask

  // ACCESS SERVER
  // Accesses are queued and run by one process, so that a caller holds only a
  // ticket and a wait.
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } job_t;

  job_t        jobs[$];
  int          submitted = 0;
  int          completed = 0;
  logic [31:0] job_rdata [int];
  bit          job_err [int];

  function automatic int submit(bit write, logic [11:0] addr, logic [31:0] wdata);
    job_t job;
    job.write = write;
    job.addr = addr;
    job.wdata = wdata;
    jobs.push_back(job);
    return submitted++;
  endfunction

  initial
    forever begin
      logic [31:0] rdata;
      bit err;
      wait (jobs.size() != 0);
      access(jobs[0].write, jobs[0].addr, jobs[0].wdata, rdata, err);
      job_rdata[completed] = rdata;
      job_err[completed] = err;
      void'(jobs.pop_front());
      completed++;
    end

  // A transfer abandoned by a reset leaves nothing open.
  function automatic void abandon();
    reg_req <= 0;
    open = 0;
  endfunction

  function automatic void drop();
    reg_req <= 0;
  endfunction

  initial begin
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

endmodule
