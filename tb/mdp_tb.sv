module mdp_tb;

  import mdp_ref_pkg::*;
  import mdp_tb_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_PARAMS        = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_MARK          = 12'h014;
  localparam logic [11:0] REG_DESC_STAGE0   = 12'h020;
  localparam logic [11:0] REG_DESC_STAGE1   = 12'h024;
  localparam logic [11:0] REG_DESC_COMMIT   = 12'h028;
  localparam logic [11:0] REG_DESC_RESULT   = 12'h02C;
  localparam logic [11:0] REG_REGION_SEL    = 12'h040;
  localparam logic [11:0] REG_REGION_DESC   = 12'h044;
  localparam logic [11:0] REG_SWEEP_REGION  = 12'h050;
  localparam logic [11:0] REG_SWEEP_DESC    = 12'h054;
  localparam logic [11:0] REG_SWEEP_START   = 12'h058;
  localparam logic [11:0] REG_SWEEP_CMD     = 12'h05C;
  localparam logic [11:0] REG_SWEEP_STATUS  = 12'h060;
  localparam logic [11:0] REG_SWEEP_POINTER = 12'h064;
  localparam logic [11:0] REG_SWEEP_RECORD  = 12'h068;
  localparam logic [11:0] REG_SWEEP_LOW     = 12'h06C;
  localparam logic [11:0] REG_SWEEP_RETIRED = 12'h070;
  localparam logic [11:0] REG_CAP_CTRL      = 12'h080;
  localparam logic [11:0] REG_CAP_CMD       = 12'h084;
  localparam logic [11:0] REG_CAP_STATUS    = 12'h088;
  localparam logic [11:0] REG_CAP_INDEX     = 12'h08C;
  localparam logic [11:0] REG_CAP_DATA      = 12'h090;
  localparam logic [11:0] REG_CNT_CORRECTED = 12'h0A0;
  localparam logic [11:0] REG_CNT_UNCORR    = 12'h0A4;
  localparam logic [11:0] REG_CNT_FIELD     = 12'h0A8;
  localparam logic [11:0] REG_CNT_DFI       = 12'h0AC;
  localparam logic [11:0] REG_CNT_MERGE     = 12'h0B0;
  localparam logic [11:0] REG_DESC_BASE     = 12'h100;

  localparam int IRQ_UNCORRECTABLE = 0;
  localparam int IRQ_FROZEN        = 1;
  localparam int IRQ_SWEEP_DONE    = 2;
  localparam int IRQ_FIELD_DROP    = 3;
  localparam int IRQ_DFI_DROP      = 4;
  localparam int IRQ_MERGE_DROP    = 5;
  localparam int IRQ_DESC_REFUSED  = 6;

  localparam int MRST_MIN_CYCLES   = 48;
  localparam int CFG_RST_MIN       = 4;
  localparam int INIT_CYCLES       = 272;
  localparam int END_OFFSET        = 32'h100_0000;

  // The sign-off bench builds the default of 32 tracked lines. The rate runs at 64 build a copy
  // of the top with that default and say so with +tracked_lines=64.
  int built_lines = 32;
  initial void'($value$plusargs("tracked_lines=%d", built_lines));

  // CLOCKS AND RESETS
  real         period_ns = 0.937;
  real         cfg_period_ns = 10.0;
  logic        mclk = 0;
  logic        cfg_clk = 0;
  logic        mrst_n = 0;
  logic        cfg_rst_n = 0;
  int          mrst_low_edges = 0;
  int          cfg_low_edges = 0;
  logic        in_reset;
  logic        cfg_in_reset;
  longint      release_cycle = -1;
  bit          ready_seen_after_release = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) mclk = 1;
      #(period_ns / 2.0) mclk = 0;
    end
  end

  // cfg_clk starts at a phase that is no multiple of the mclk period
  initial begin
    #3.3;
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1;
      #(cfg_period_ns / 2.0) cfg_clk = 0;
    end
  end

  always @(negedge mclk)
    cycle++;

  always @(posedge mclk)
    mrst_low_edges <= mrst_n ? 0 : mrst_low_edges + 1;
  assign in_reset = (mrst_low_edges >= 4);

  always @(posedge cfg_clk)
    cfg_low_edges <= cfg_rst_n ? 0 : cfg_low_edges + 1;
  assign cfg_in_reset = (cfg_low_edges >= 3);

  always @(posedge mclk)
    if (in_reset)
      armed = 1;

  always @(posedge cfg_clk)
    if (cfg_in_reset)
      cfg_armed = 1;

  // DEVICE UNDER TEST
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [319:0] dfi_rddata;
  logic         dfi_rddata_valid;
  logic [319:0] dfi_wrdata;
  logic         dfi_wrdata_en;
  logic         host_wreq_valid;
  logic         host_wreq_ready;
  logic [31:0]  host_wreq_addr;
  logic [7:0]   host_wreq_id;
  logic         host_wreq_last;
  logic [255:0] host_wreq_data;
  logic [31:0]  host_wreq_strb;
  logic [15:0]  host_wreq_tag;
  logic [15:0]  host_wreq_key;
  logic [31:0]  host_wreq_dir;
  logic         host_wrsp_valid;
  logic         host_wrsp_ready;
  logic [7:0]   host_wrsp_id;
  logic         host_wrsp_err;
  logic         host_rreq_valid;
  logic         host_rreq_ready;
  logic [31:0]  host_rreq_addr;
  logic [7:0]   host_rreq_id;
  logic         host_rrsp_valid;
  logic         host_rrsp_ready;
  logic [7:0]   host_rrsp_id;
  logic [31:0]  host_rrsp_addr;
  logic         host_rrsp_last;
  logic [255:0] host_rrsp_data;
  logic [15:0]  host_rrsp_tag;
  logic [15:0]  host_rrsp_key;
  logic [31:0]  host_rrsp_dir;
  logic [1:0]   host_rrsp_status;
  logic         clt_tag_valid;
  logic         clt_tag_ready;
  logic [31:0]  clt_tag_addr;
  logic [15:0]  clt_tag_value;
  logic         clt_tag_done;
  logic         clt_key_valid;
  logic         clt_key_ready;
  logic [31:0]  clt_key_addr;
  logic [15:0]  clt_key_value;
  logic         clt_key_done;
  logic         clt_dir_valid;
  logic         clt_dir_ready;
  logic [31:0]  clt_dir_addr;
  logic [31:0]  clt_dir_value;
  logic         clt_dir_done;
  logic         sch_req_valid;
  logic         sch_req_ready;
  logic         sch_req_write;
  logic [31:0]  sch_req_addr;
  logic [5:0]   sch_req_tag;
  logic         sch_cmd_valid;
  logic         sch_cmd_write;
  logic [5:0]   sch_cmd_tag;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         reg_irq;

  // Pins driven from the class
  // A class task's write to one of these pins does not make Verilator 5.046 evaluate the logic
  // that they feed again, only a change of another input does. A netlist gate fed by these pins
  // alone then keeps its time-zero value, so the pins are copied through event controls.
  logic         dut_mrst_n = 0;
  logic         dut_cfg_rst_n = 0;
  logic         dut_test_mode = 0;

  always @(mrst_n)
    dut_mrst_n <= mrst_n;

  always @(cfg_rst_n)
    dut_cfg_rst_n <= cfg_rst_n;

  always @(test_mode)
    dut_test_mode <= test_mode;

  mdp dut (
    .mclk             (mclk),
    .mrst_n           (dut_mrst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (dut_cfg_rst_n),
    .scan_en          (scan_en),
    .test_mode        (dut_test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .host_wreq_valid  (host_wreq_valid),
    .host_wreq_ready  (host_wreq_ready),
    .host_wreq_addr   (host_wreq_addr),
    .host_wreq_id     (host_wreq_id),
    .host_wreq_last   (host_wreq_last),
    .host_wreq_data   (host_wreq_data),
    .host_wreq_strb   (host_wreq_strb),
    .host_wreq_tag    (host_wreq_tag),
    .host_wreq_key    (host_wreq_key),
    .host_wreq_dir    (host_wreq_dir),
    .host_wrsp_valid  (host_wrsp_valid),
    .host_wrsp_ready  (host_wrsp_ready),
    .host_wrsp_id     (host_wrsp_id),
    .host_wrsp_err    (host_wrsp_err),
    .host_rreq_valid  (host_rreq_valid),
    .host_rreq_ready  (host_rreq_ready),
    .host_rreq_addr   (host_rreq_addr),
    .host_rreq_id     (host_rreq_id),
    .host_rrsp_valid  (host_rrsp_valid),
    .host_rrsp_ready  (host_rrsp_ready),
    .host_rrsp_id     (host_rrsp_id),
    .host_rrsp_addr   (host_rrsp_addr),
    .host_rrsp_last   (host_rrsp_last),
    .host_rrsp_data   (host_rrsp_data),
    .host_rrsp_tag    (host_rrsp_tag),
    .host_rrsp_key    (host_rrsp_key),
    .host_rrsp_dir    (host_rrsp_dir),
    .host_rrsp_status (host_rrsp_status),
    .clt_tag_valid    (clt_tag_valid),
    .clt_tag_ready    (clt_tag_ready),
    .clt_tag_addr     (clt_tag_addr),
    .clt_tag_value    (clt_tag_value),
    .clt_tag_done     (clt_tag_done),
    .clt_key_valid    (clt_key_valid),
    .clt_key_ready    (clt_key_ready),
    .clt_key_addr     (clt_key_addr),
    .clt_key_value    (clt_key_value),
    .clt_key_done     (clt_key_done),
    .clt_dir_valid    (clt_dir_valid),
    .clt_dir_ready    (clt_dir_ready),
    .clt_dir_addr     (clt_dir_addr),
    .clt_dir_value    (clt_dir_value),
    .clt_dir_done     (clt_dir_done),
    .sch_req_valid    (sch_req_valid),
    .sch_req_ready    (sch_req_ready),
    .sch_req_write    (sch_req_write),
    .sch_req_addr     (sch_req_addr),
    .sch_req_tag      (sch_req_tag),
    .sch_cmd_valid    (sch_cmd_valid),
    .sch_cmd_write    (sch_cmd_write),
    .sch_cmd_tag      (sch_cmd_tag),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .reg_irq          (reg_irq)
  );

  // BENCH MODELS
  mdp_tb_dram u_dram (
    .mclk             (mclk),
    .mrst_n           (mrst_n),
    .in_reset         (in_reset),
    .sch_req_valid    (sch_req_valid),
    .sch_req_ready    (sch_req_ready),
    .sch_req_write    (sch_req_write),
    .sch_req_addr     (sch_req_addr),
    .sch_req_tag      (sch_req_tag),
    .sch_cmd_valid    (sch_cmd_valid),
    .sch_cmd_write    (sch_cmd_write),
    .sch_cmd_tag      (sch_cmd_tag),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en)
  );

  mdp_tb_host u_host (
    .mclk             (mclk),
    .in_reset         (in_reset),
    .mrst_n           (mrst_n),
    .host_wreq_valid  (host_wreq_valid),
    .host_wreq_ready  (host_wreq_ready),
    .host_wreq_addr   (host_wreq_addr),
    .host_wreq_id     (host_wreq_id),
    .host_wreq_last   (host_wreq_last),
    .host_wreq_data   (host_wreq_data),
    .host_wreq_strb   (host_wreq_strb),
    .host_wreq_tag    (host_wreq_tag),
    .host_wreq_key    (host_wreq_key),
    .host_wreq_dir    (host_wreq_dir),
    .host_wrsp_valid  (host_wrsp_valid),
    .host_wrsp_ready  (host_wrsp_ready),
    .host_wrsp_id     (host_wrsp_id),
    .host_wrsp_err    (host_wrsp_err),
    .host_rreq_valid  (host_rreq_valid),
    .host_rreq_ready  (host_rreq_ready),
    .host_rreq_addr   (host_rreq_addr),
    .host_rreq_id     (host_rreq_id),
    .host_rrsp_valid  (host_rrsp_valid),
    .host_rrsp_ready  (host_rrsp_ready),
    .host_rrsp_id     (host_rrsp_id),
    .host_rrsp_addr   (host_rrsp_addr),
    .host_rrsp_last   (host_rrsp_last),
    .host_rrsp_data   (host_rrsp_data),
    .host_rrsp_tag    (host_rrsp_tag),
    .host_rrsp_key    (host_rrsp_key),
    .host_rrsp_dir    (host_rrsp_dir),
    .host_rrsp_status (host_rrsp_status)
  );

  mdp_tb_client #(.PORT(0), .WIDTH(16)) u_tag (
    .mclk (mclk), .in_reset (in_reset), .valid (clt_tag_valid), .ready (clt_tag_ready),
    .addr (clt_tag_addr), .value (clt_tag_value), .done (clt_tag_done)
  );

  mdp_tb_client #(.PORT(1), .WIDTH(16)) u_key (
    .mclk (mclk), .in_reset (in_reset), .valid (clt_key_valid), .ready (clt_key_ready),
    .addr (clt_key_addr), .value (clt_key_value), .done (clt_key_done)
  );

  mdp_tb_client #(.PORT(2), .WIDTH(32)) u_dir (
    .mclk (mclk), .in_reset (in_reset), .valid (clt_dir_valid), .ready (clt_dir_ready),
    .addr (clt_dir_addr), .value (clt_dir_value), .done (clt_dir_done)
  );

  mdp_tb_regs u_regs (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_in_reset (cfg_in_reset),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .reg_irq      (reg_irq)
  );

  // RESET CHECKS
  always @(posedge mclk) begin
    if (in_reset) begin
      if (host_wreq_ready || host_rreq_ready || clt_tag_ready || clt_key_ready || clt_dir_ready)
        tb_fail("a ready output is high while mrst_n holds the block in reset");
      if (host_wrsp_valid || host_rrsp_valid || sch_req_valid || dfi_wrdata_en)
        tb_fail("a valid output or dfi_wrdata_en is high while mrst_n holds the block in reset");
      if (clt_tag_done || clt_key_done || clt_dir_done)
        tb_fail("a clt done pulse while mrst_n holds the block in reset");
    end
    if (mrst_n && release_cycle >= 0 && !ready_seen_after_release) begin
      if (host_rreq_ready && host_wreq_ready)
        ready_seen_after_release = 1;
      else if (cycle - release_cycle > INIT_CYCLES + 1)
        begin
          tb_fail($sformatf("no host ready %0d cycles after mrst_n rose", INIT_CYCLES));
          ready_seen_after_release = 1;
        end
    end
  end

  // The sequencer writes 256 region table entries one a cycle after release, so
  // no port can be ready before that; a few cycles are left for the synchronizer.
  always @(posedge mclk)
    if (armed && mrst_n && release_cycle >= 0 && cycle - release_cycle < 250 &&
        (host_wreq_ready || host_rreq_ready || clt_tag_ready || clt_key_ready || clt_dir_ready))
      tb_fail("a ready output is high before the region table can have been initialized");

  // TEST MODE RESETS
  // The bypassed synchronizers take two edges off the normal four; one edge of margin is left.
  always @(posedge mclk)
    if (test_mode && mrst_low_edges >= 3 &&
        (host_wreq_ready || host_rreq_ready || clt_tag_ready || clt_key_ready || clt_dir_ready ||
         host_wrsp_valid || host_rrsp_valid || sch_req_valid || dfi_wrdata_en))
      tb_fail("with test_mode high, a ready or valid output is still high at the 3rd edge of mrst_n");

  always @(posedge cfg_clk)
    if (test_mode && cfg_low_edges >= 2 && (reg_ack || reg_err || reg_rdata != 0 || reg_irq))
      tb_fail("with test_mode high, a register port output is still high at the 2nd edge of cfg_rst_n");

  // SCHEDULER REQUEST STABILITY
  bit           sch_stalled = 0;
  logic [38:0]  sch_payload;
  always @(posedge mclk) begin
    if (armed && sch_stalled && !in_reset && mrst_n && (!sch_req_valid || sch_payload != {sch_req_write, sch_req_addr, sch_req_tag}))
      tb_fail("sch_req offer withdrawn or changed before its transfer");
    sch_stalled = sch_req_valid && !sch_req_ready;
    sch_payload = {sch_req_write, sch_req_addr, sch_req_tag};
  end

  // WORKLOAD STREAMS
  localparam int  STREAM_LINES        = 160;
  localparam int  STREAM_ROUND_TRIP   = 20;    // read command to first DFI half
  localparam real RMW_CYCLES_PER_LINE = 4.0;

  // CASE REPORTING
  longint       watchdog_cycles = 400000;

  task automatic case_begin(string name);
    case_name = name;
    case_errors = 0;
    case_first = "";
    board.case_bound_checked = 0;
  endtask

  task automatic case_end();
    if (board.case_bound_checked != 0)
      $display("%s: %0d bound checks, least margin %0d cycles", case_name, board.case_bound_checked,
               board.case_margin);
    if (case_errors == 0)
      $display("CASE %s PASS", case_name);
    else
      $display("CASE %s FAIL %s", case_name, case_first);
    case_name = "between cases";
    case_errors = 0;
  endtask

  task automatic finish_bench();
    if (board.latency_count != 0)
      $display("FIGURE read_latency_cycles %0d", board.latency_max);
    $display("run: %0d cycles, %0d bound checks, %0d no-error reads timed", cycle, board.bound_checked,
             board.latency_count);
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (cycle >= watchdog_cycles);
    tb_fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    $display("CASE %s FAIL watchdog at cycle %0d", case_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // BENCH VARIABLES
  ref_desc_t layout [8];
  int     sweep_region_now = 0;
  int     sweep_desc_now = 0;
  int     sweep_start_now = 0;
  logic [31:0] reset_lines[$];
  longint bridge_ack_cycle = -1;
  bit     bridge_done = 0;
  int     bridge_hold = 0;             // cfg_clk edges reg_req stays up after reg_ack
  bit     watch_armed = 0;
  logic [31:0] watch_line = '0;
  longint watch_offer = -1;            // first cycle host_rrsp offers watch_line

  always @(posedge mclk)
    if (watch_armed && host_rrsp_valid && host_rrsp_addr == watch_line) begin
      watch_offer = cycle;
      watch_armed = 0;
    end

  // DRAIN MONITOR
  // A step, partial write or merge is timed from its read request to its write command,
  // by tag, and a host read from its acceptance to the first offer of beat 0.
  bit          drain_watch = 0;
  longint      tag_request [64];
  logic [31:0] tag_line [64];
  longint      tag_worst = 0;
  logic [31:0] tag_worst_line = '0;
  longint      write_times[$];
  longint      read_accept [logic [31:0]];
  longint      read_worst = 0;
  logic [31:0] read_worst_line = '0;
  int          reads_timed = 0;

  initial
    foreach (tag_request[t])
      tag_request[t] = -1;

  always @(posedge mclk)
    if (drain_watch) begin
      if (sch_req_valid && sch_req_ready && !sch_req_write) begin
        tag_request[sch_req_tag] = cycle;
        tag_line[sch_req_tag] = sch_req_addr;
      end
      if (sch_cmd_valid && sch_cmd_write) begin
        write_times.push_back(cycle);
        if (tag_request[sch_cmd_tag] >= 0 && cycle - tag_request[sch_cmd_tag] > tag_worst) begin
          tag_worst = cycle - tag_request[sch_cmd_tag];
          tag_worst_line = tag_line[sch_cmd_tag];
        end
        tag_request[sch_cmd_tag] = -1;
      end
      if (host_rreq_valid && host_rreq_ready)
        read_accept[host_rreq_addr] = cycle;
      if (host_rrsp_valid && !host_rrsp_last && read_accept.exists(host_rrsp_addr)) begin
        if (cycle - read_accept[host_rrsp_addr] > read_worst) begin
          read_worst = cycle - read_accept[host_rrsp_addr];
          read_worst_line = host_rrsp_addr;
        end
        read_accept.delete(host_rrsp_addr);
        reads_timed++;
      end
    end

  // RETRY MONITOR
  // Read requests with the first cycle of their offer, and read commands.
  bit          retry_watch = 0;
  longint      retry_offer_start = -1;
  longint      retry_offers[$];
  longint      retry_transfers[$];
  logic [31:0] retry_lines[$];
  longint      retry_commands[$];

  always @(posedge mclk)
    if (retry_watch) begin
      if (sch_req_valid && retry_offer_start < 0)
        retry_offer_start = cycle;
      if (sch_req_valid && sch_req_ready) begin
        if (!sch_req_write) begin
          retry_offers.push_back(retry_offer_start);
          retry_transfers.push_back(cycle);
          retry_lines.push_back(sch_req_addr);
        end
        retry_offer_start = -1;
      end
      if (sch_cmd_valid && !sch_cmd_write)
        retry_commands.push_back(cycle);
    end

  // DRAIN WAIT
  // One process waits until every request has its outcome and then takes the
  // final orders, for every caller.
  int           idle_requests = 0;
  int           idle_served = 0;
  int           idle_limit = 30000;

  initial
    forever begin
      automatic int calm = 0;
      automatic int waited = 0;
      wait (idle_requests != idle_served);
      while (calm < 24) begin
        @(posedge mclk);
        waited++;
        if (u_host.idle() && u_tag.idle() && u_key.idle() && u_dir.idle() && u_dram.idle() &&
            (waited % 8 != 0 || board.all_final()))
          calm++;
        else
          calm = 0;
        if (waited > idle_limit) begin
          tb_fail($sformatf("traffic did not drain in %0d cycles:%s scheduler %0d held, %0d reads in flight",
                            idle_limit, board.open_summary(), u_dram.held.size(), u_dram.reads_in_flight));
          break;
        end
      end
      board.settle();
      idle_served++;
    end

  // TEST PROCEDURES
  // Static tasks of a class stay out of line, so that the bench builds quickly.
  class bench;

    // SMALL HELPERS
    // Loops here carry unroll_disable: Verilator would otherwise copy every
    // constant-bound loop body in place, and the bench would take minutes to build.
    static task automatic clocks(int count);
      repeat (count) @(posedge mclk);
    endtask

    static function automatic logic [31:0] line_addr(int region, int offset);
      return {8'(region), 24'(offset)};
    endfunction

    // REGISTER ACCESS
    static task automatic write_reg(logic [11:0] addr, logic [31:0] data, output bit err);
      int ticket = u_regs.submit(1, addr, data);
      wait (u_regs.completed > ticket);
      err = u_regs.job_err[ticket];
      if (!err && addr == REG_CAP_CTRL)
        board.cap_ctrl = data[1:0];
      if (!err && addr == REG_CAP_CMD)
        board.capture_command(data[1:0]);
    endtask

    static task automatic read_reg(logic [11:0] addr, output logic [31:0] data, output bit err);
      int ticket = u_regs.submit(0, addr, 0);
      wait (u_regs.completed > ticket);
      data = u_regs.job_rdata[ticket];
      err = u_regs.job_err[ticket];
    endtask

    static task automatic write_ok(logic [11:0] addr, logic [31:0] data);
      bit err;
      write_reg(addr, data, err);
      if (err)
        tb_fail($sformatf("reg_err on a write of 0x%08h to 0x%03h", data, addr));
    endtask

    static task automatic read_ok(logic [11:0] addr, output logic [31:0] data);
      bit err;
      read_reg(addr, data, err);
      if (err)
        tb_fail($sformatf("reg_err on a read of 0x%03h", addr));
    endtask

    static task automatic expect_reg(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
      logic [31:0] data;
      read_ok(addr, data);
      if ((data & mask) != (want & mask))
        tb_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr,
                          data, want, mask));
    endtask

    // BLOCK CONTROL
    static task automatic wait_init();
      logic [31:0] status;
      bit err;
      /* verilator unroll_disable */
      for (int tries = 0; tries < 40; tries++) begin
        read_reg(REG_STATUS, status, err);
        if (!err && status[0])
          return;
      end
      tb_fail("STATUS init_done never set after mrst_n");
    endtask

    static task automatic power_up();
      mrst_n = 0;
      cfg_rst_n = 0;
      clocks(MRST_MIN_CYCLES + 4);
      @(posedge cfg_clk);
      #1.7;
      cfg_rst_n = 1;
      #0.31;
      mrst_n = 1;
      release_cycle = cycle;
      ready_seen_after_release = 0;
      wait_init();
      expect_reg(REG_ID, 32'h4D44_5031, '1, "ID");
      begin
        logic [31:0] params;
        read_ok(REG_PARAMS, params);
        u_dram.tracked_lines = int'(params[7:0]);
        if (params[7:0] != 8'(built_lines))
          tb_fail($sformatf("PARAMS reads TRACKED_LINES = %0d, the build has %0d", params[7:0], built_lines));
      end
    endtask

    // Wait until every request has its outcome, then take the final orders.
    static task automatic wait_idle(int limit = 30000);
      idle_limit = limit;
      idle_requests++;
      wait (idle_served == idle_requests);
    endtask

    // DESCRIPTORS AND REGIONS
    static function automatic ref_desc_t make_desc(int rcode, int tag_offset, int tag_width, int key_offset, int key_width,
                                            int dir_offset, int dir_width);
      ref_desc_t desc;
      desc.rcode = 2'(rcode);
      desc.tag_offset = 6'(tag_offset);
      desc.tag_width = 5'(tag_width);
      desc.key_offset = 6'(key_offset);
      desc.key_width = 5'(key_width);
      desc.dir_offset = 6'(dir_offset);
      desc.dir_width = 6'(dir_width);
      return desc;
    endfunction

    static task automatic commit_desc(int index, ref_desc_t desc, output bit err, output logic [31:0] result);
      write_ok(REG_DESC_STAGE0, ref_desc_stage0(desc));
      write_ok(REG_DESC_STAGE1, ref_desc_stage1(desc));
      write_reg(REG_DESC_COMMIT, index, err);
      read_ok(REG_DESC_RESULT, result);
      if (!err)
        board.descs[index] = desc;
      else
        board.irq_expect[IRQ_DESC_REFUSED] = 1;
    endtask

    static task automatic program_desc(int index, ref_desc_t desc);
      bit err;
      logic [31:0] result;
      commit_desc(index, desc, err, result);
      if (err || result != 0)
        tb_fail($sformatf("descriptor %0d commit refused, DESC_RESULT 0x%0h", index, result));
      expect_reg(REG_DESC_BASE + 12'(8 * index), ref_desc_stage0(desc), '1, "descriptor read back");
      expect_reg(REG_DESC_BASE + 12'(8 * index + 4), ref_desc_stage1(desc), '1, "descriptor read back");
    endtask

    static task automatic wait_sweep_done(int limit = 400);
      logic [31:0] status;
      logic [31:0] pointer;
      int last = sweep_start_now;
      /* verilator unroll_disable */
      for (int tries = 0; tries < limit; tries++) begin
        read_ok(REG_SWEEP_POINTER, pointer);
        if (int'(pointer) < last || pointer > END_OFFSET)
          tb_fail($sformatf("SWEEP_POINTER 0x%0h after 0x%0h in a sweep from 0x%0h", pointer, last, sweep_start_now));
        last = int'(pointer);
        board.sweep_pointer_seen(int'(pointer[24:0]), cycle);
        read_ok(REG_SWEEP_STATUS, status);
        if (status[1] && !status[0]) begin
          board.sweep_pointer_seen(END_OFFSET, cycle);
          board.sweep_active = 0;
          board.irq_expect[IRQ_SWEEP_DONE] = 1;
          expect_reg(REG_SWEEP_POINTER, END_OFFSET, '1, "SWEEP_POINTER after the sweep");
          write_ok(REG_REGION_SEL, sweep_region_now);
          expect_reg(REG_REGION_DESC, sweep_desc_now, '1, "region table after the sweep");
          return;
        end
      end
      tb_fail("sweep never reported done");
    endtask

    static task automatic start_sweep(int region, int desc, int start, output bit err);
      sweep_region_now = region;
      sweep_desc_now = desc;
      sweep_start_now = start;
      write_ok(REG_SWEEP_REGION, region);
      write_ok(REG_SWEEP_DESC, desc);
      write_ok(REG_SWEEP_START, start);
      if (start < END_OFFSET)
        board.sweep_begin(region, start, board.region_desc[region], desc);
      else
        board.region_desc[region] = desc;
      write_reg(REG_SWEEP_CMD, 1, err);
    endtask

    static task automatic switch_region(int region, int desc);
      bit err;
      start_sweep(region, desc, END_OFFSET, err);
      if (err)
        tb_fail($sformatf("switch of region %0d refused", region));
      wait_sweep_done();
      expect_reg(REG_SWEEP_STATUS, 32'h2, '1, "SWEEP_STATUS after a switch at once");
    endtask

    // Layouts used by the runs.

    // Descriptors 1 to 4 are in use once their regions have switched, so a second
    // test in the same run keeps them as they are.
    static bit layouts_ready = 0;

    static task automatic program_layouts();
      if (layouts_ready)
        return;
      layouts_ready = 1;
      layout[1] = make_desc(2, 0, 16, 16, 16, 32, 32);
      layout[2] = make_desc(1, 0, 8, 8, 8, 16, 16);
      layout[3] = make_desc(2, 48, 16, 32, 12, 4, 20);
      layout[4] = make_desc(1, 16, 16, 0, 0, 0, 16);
      layout[5] = make_desc(2, 8, 12, 24, 16, 40, 24);
      layout[6] = make_desc(1, 20, 12, 0, 8, 0, 0);
      layout[7] = make_desc(2, 0, 16, 0, 0, 16, 32);
      /* verilator unroll_disable */
      for (int i = 1; i < 5; i++)
        program_desc(i, layout[i]);
      /* verilator unroll_disable */
      for (int i = 1; i < 5; i++)
        switch_region(i, i);
    endtask

    // TRAFFIC
    static task automatic preload_lines(logic [31:0] lines[$]);
      foreach (lines[i])
        board.preload(lines[i], board.random_line(), $urandom(), $urandom(), $urandom());
    endtask

    static task automatic push_full_write(logic [31:0] addr);
      u_host.push_write(addr, board.random_line(), '1, $urandom(), $urandom(), $urandom());
    endtask

    static task automatic push_partial_write(logic [31:0] addr);
      u_host.push_write(addr, board.random_line(), board.random_strobe(), $urandom(), $urandom(), $urandom());
    endtask

    static task automatic push_update(int port, logic [31:0] addr, logic [31:0] value);
      case (port)
        0: u_tag.push(addr, value);
        1: u_key.push(addr, value);
        default: u_dir.push(addr, value);
      endcase
    endtask

    // One random request to a line; weights in percent of reads, full writes, partial writes.
    static task automatic push_random(logic [31:0] addr, int read_percent, int full_percent, int partial_percent);
      int pick = $urandom_range(99);
      if (pick < read_percent)
        u_host.push_read(addr);
      else if (pick < read_percent + full_percent)
        push_full_write(addr);
      else if (pick < read_percent + full_percent + partial_percent)
        push_partial_write(addr);
      else
        push_update($urandom_range(2), addr, $urandom());
    endtask

    static task automatic read_back(logic [31:0] lines[$]);
      foreach (lines[i])
        u_host.push_read(lines[i]);
      wait_idle();
    endtask

    static function automatic int done_count(int port);
      case (port)
        0: return u_tag.done_count;
        1: return u_key.done_count;
        default: return u_dir.done_count;
      endcase
    endfunction

    static task automatic wait_done(int port, int count, int limit = 3000);
      /* verilator unroll_disable */
      for (int waited = 0; done_count(port) < count; waited++) begin
        if (waited > limit) begin
          tb_fail("client done pulse never came");
          return;
        end
        @(posedge mclk);
      end
    endtask

    static task automatic wait_read_accepted(int count, int limit = 3000);
      /* verilator unroll_disable */
      for (int waited = 0; u_host.reads_accepted < count; waited++) begin
        if (waited > limit) begin
          tb_fail("host read never accepted");
          return;
        end
        @(posedge mclk);
      end
    endtask

    static task automatic wait_write_accepted(int count, int limit = 3000);
      /* verilator unroll_disable */
      for (int waited = 0; u_host.writes_accepted < count; waited++) begin
        if (waited > limit) begin
          tb_fail("host write never accepted");
          return;
        end
        @(posedge mclk);
      end
    endtask

    static task automatic expect_read(logic [31:0] addr, logic [1:0] status, string what);
      if (!board.last_read.exists(addr))
        tb_fail($sformatf("%s: no read response for line %h", what, addr));
      else if (board.last_read[addr].status != status)
        tb_fail($sformatf("%s: line %h read with status %0d, expected %0d", what, addr,
                          board.last_read[addr].status, status));
    endtask

    static task automatic expect_tag(logic [31:0] addr, logic [15:0] tag, string what);
      if (!board.last_read.exists(addr))
        tb_fail($sformatf("%s: no read response for line %h", what, addr));
      else if (board.last_read[addr].tag != tag)
        tb_fail($sformatf("%s: line %h has tag %h, expected %h", what, addr, board.last_read[addr].tag, tag));
    endtask

    // Counters and IRQ bits against the scoreboard, then cleared.
    static task automatic check_counters(string what);
      logic [31:0] value;
      int want [5];
      logic [11:0] addr [5];
      string name [5];
      want = '{board.cnt_corrected, board.cnt_uncorrectable, board.cnt_field_drop, board.cnt_dfi_drop,
               board.cnt_merge_drop};
      addr = '{REG_CNT_CORRECTED, REG_CNT_UNCORR, REG_CNT_FIELD, REG_CNT_DFI, REG_CNT_MERGE};
      name = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_FIELD_DROP", "CNT_DFI_DROP", "CNT_MERGE_DROP"};
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) begin
        int limited = want[i] > 16'hFFFF ? 16'hFFFF : want[i];
        read_ok(addr[i], value);
        if (value != 32'(limited))
          tb_fail($sformatf("%s: %s reads %0d, expected %0d", what, name[i], value, limited));
        write_ok(addr[i], 0);
      end
      check_irq(what);
      check_capture_status(what);
      board.clear_counts();
    endtask

    // Every IRQ bit against the events seen, and reg_irq with every bit enabled.
    static task automatic check_irq(string what);
      logic [31:0] value;
      logic [31:0] enable;
      logic [6:0] mask = board.cap_known ? 7'h7F : 7'h7D;
      logic [6:0] remaining;
      read_ok(REG_IRQ_ENABLE, enable);
      read_ok(REG_IRQ_STATUS, value);
      if ((value[6:0] & mask) != (board.irq_expect & mask) || value[31:7] != 0)
        tb_fail($sformatf("%s: IRQ_STATUS 0x%02h, expected 0x%02h under mask 0x%02h", what, value,
                          board.irq_expect, mask));

      // a write of one bit clears that bit alone
      remaining = value[6:0];
      if ($countones(remaining) > 1) begin
        logic [6:0] lowest = remaining & -remaining;
        write_ok(REG_IRQ_STATUS, 32'(lowest));
        remaining &= ~lowest;
        expect_reg(REG_IRQ_STATUS, 32'(remaining), '1, $sformatf("%s: IRQ_STATUS after clearing its lowest bit", what));
      end

      write_ok(REG_IRQ_ENABLE, 32'h7F);
      repeat (4) @(posedge cfg_clk);
      if (reg_irq !== (remaining != 0))
        tb_fail($sformatf("%s: reg_irq %0b with IRQ_STATUS 0x%02h and every bit enabled", what, reg_irq, remaining));
      clear_irq(32'h7F);
      repeat (4) @(posedge cfg_clk);
      if (reg_irq !== 1'b0)
        tb_fail($sformatf("%s: reg_irq still high after every IRQ bit was cleared", what));
      write_ok(REG_IRQ_ENABLE, enable);
    endtask

    // Frozen bit, next write index and wrapped bit against the results logged.
    static task automatic check_capture_status(string what);
      logic [31:0] value;
      logic [31:0] want;
      if (!board.cap_known)
        return;
      want = {15'h0, board.cap_count >= 256, 8'(board.cap_count % 256), 7'h0, board.cap_frozen};
      read_ok(REG_CAP_STATUS, value);
      if (value != want)
        tb_fail($sformatf("%s: CAP_STATUS 0x%05h after %0d logged results, expected 0x%05h", what, value,
                          board.cap_count, want));
      read_ok(REG_STATUS, value);
      if (value[0] !== 1'b1 || value[2] !== board.cap_frozen || value[31:3] != 0 ||
          (!board.sweep_active && value[1]))
        tb_fail($sformatf("%s: STATUS 0x%0h with the log %0s", what, value, board.cap_frozen ? "frozen" : "running"));
    endtask

    // Logged entries since the last unfreeze against the results, in any order.
    static task automatic check_capture_log(string what);
      logic [31:0] status;
      logic [127:0] expected[$] = board.captures;
      if (!board.cap_known || board.cap_count > 256) begin
        tb_fail($sformatf("bench: %s: the capture log is not known entry by entry", what));
        return;
      end
      write_ok(REG_CAP_CMD, 1);
      read_ok(REG_CAP_STATUS, status);
      if (int'(status[15:8]) != board.cap_count || expected.size() != board.cap_count)
        tb_fail($sformatf("%s: CAP_STATUS 0x%0h with %0d results logged", what, status, expected.size()));
      /* verilator unroll_disable */
      for (int entry = 0; entry < int'(status[15:8]); entry++) begin
        logic [127:0] got;
        int found = -1;
        read_capture_entry(entry, got);
        foreach (expected[k])
          if (found < 0 && expected[k] == got)
            found = k;
        if (found < 0)
          tb_fail($sformatf("%s: capture entry %0d 0x%032h matches no result", what, entry, got));
        else
          expected.delete(found);
      end
      if (expected.size() != 0)
        tb_fail($sformatf("%s: %0d results missing from the capture log, the first 0x%032h", what, expected.size(),
                          expected[0]));
      write_ok(REG_CAP_CMD, 2);
    endtask

    static task automatic read_capture_entry(int entry, output logic [127:0] data);
      /* verilator unroll_disable */
      for (int word = 0; word < 4; word++) begin
        write_ok(REG_CAP_INDEX, (word << 8) | entry);
        read_ok(REG_CAP_DATA, data[32*word +: 32]);
      end
    endtask

    static task automatic clear_irq(logic [31:0] bits);
      write_ok(REG_IRQ_STATUS, bits);
      board.irq_expect &= ~bits[6:0];
    endtask

    // Traffic settings back to their plain values.
    static task automatic plain_settings();
      u_dram.ready_percent = 100;
      u_dram.gap_min = 2;
      u_dram.gap_max = 2;
      u_dram.latency_min = 20;
      u_dram.latency_max = 20;
      u_dram.hold_requests = 0;
      u_dram.oldest_first = 0;
      u_host.read_valid_percent = 100;
      u_host.write_valid_percent = 100;
      u_host.beat_gap_max = 0;
      u_host.rrsp_ready_percent = 100;
      u_host.wrsp_ready_percent = 100;
      u_tag.valid_percent = 100;
      u_key.valid_percent = 100;
      u_dir.valid_percent = 100;
    endtask

    static task automatic random_settings();
      u_dram.ready_percent = 40 + $urandom_range(60);
      u_dram.gap_min = 2;
      u_dram.gap_max = 2 + $urandom_range(4);
      u_dram.latency_min = 8 + $urandom_range(10);
      u_dram.latency_max = u_dram.latency_min + $urandom_range(30);
      u_host.read_valid_percent = 30 + $urandom_range(70);
      u_host.write_valid_percent = 30 + $urandom_range(70);
      u_host.beat_gap_max = $urandom_range(3);
      u_host.rrsp_ready_percent = 50 + $urandom_range(50);
      u_host.wrsp_ready_percent = 50 + $urandom_range(50);
      u_tag.valid_percent = 20 + $urandom_range(80);
      u_key.valid_percent = 20 + $urandom_range(80);
      u_dir.valid_percent = 20 + $urandom_range(80);
    endtask

    // Steady-state cycles per item over the middle 80% of a list of times.
    static function automatic real steady_rate(longint times[$]);
      longint sorted[$] = times;
      int low;
      int high;
      sorted.sort();
      if (sorted.size() < 10)
        return -1.0;
      low = sorted.size() / 10;
      high = sorted.size() - 1 - sorted.size() / 10;
      return real'(sorted[high] - sorted[low]) / real'(high - low);
    endfunction

    // WORKLOAD
    // Each stream of distinct lines runs alone, timed by its read commands (reads) or
    // write commands (the rest) over the middle 80%. The scheduler model takes every
    // request at once, issues the oldest request every 2 cycles and returns read data
    // STREAM_ROUND_TRIP cycles after the read command.
    static task automatic stream_settings();
      plain_settings();
      u_dram.ready_percent = 100;
      u_dram.gap_min = 2;
      u_dram.gap_max = 2;
      u_dram.latency_min = STREAM_ROUND_TRIP;
      u_dram.latency_max = STREAM_ROUND_TRIP;
      u_dram.oldest_first = 1;
    endtask

    static task automatic stream_begin(bit write_commands);
      wait_idle();
      u_dram.command_times.delete();
      u_dram.time_writes = write_commands;
      u_dram.time_commands = 1;
    endtask

    static task automatic stream_end(string name, output real rate);
      wait_idle();
      u_dram.time_commands = 0;
      rate = -1.0;
      if (u_dram.command_times.size() != STREAM_LINES) begin
        tb_fail($sformatf("%s stream: %0d commands timed for %0d lines", name, u_dram.command_times.size(),
                          STREAM_LINES));
        return;
      end
      rate = steady_rate(u_dram.command_times);
      $display("FIGURE %s_cycles_per_line %0.3f", name, rate);
    endtask

    // The read and full-write rates are judged by the sign-off goal on cycles_per_line, not
    // here. The sign-off takes no figure from a failing run, so a miss must not fail this one.
    static task automatic run_workload();
      logic [31:0] reads[$];
      logic [31:0] full[$];
      logic [31:0] mixed[$];
      real read_rate;
      real write_rate;

      program_layouts();
      stream_settings();
      /* verilator unroll_disable */
      for (int i = 0; i < STREAM_LINES; i++) begin
        reads.push_back(line_addr(1, 16'h1000 + i));
        full.push_back(line_addr(2, 16'h2000 + i));
      end
      preload_lines(reads);
      preload_lines(full);

      // FULL-RATE STREAMS
      case_begin("workload_reads");
      stream_begin(0);
      foreach (reads[i])
        u_host.push_read(reads[i]);
      stream_end("read", read_rate);
      case_end();

      case_begin("workload_full_writes");
      stream_begin(1);
      foreach (full[i])
        push_full_write(full[i]);
      stream_end("full_write", write_rate);
      case_end();

      if (read_rate >= 0.0 && write_rate >= 0.0)
        $display("FIGURE cycles_per_line %0.3f", read_rate > write_rate ? read_rate : write_rate);

      // MIXED TRAFFIC
      case_begin("workload_mixed");
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++)
        mixed.push_back(line_addr(1 + i % 2, 16'h100 + 3 * i));
      preload_lines(mixed);
      /* verilator unroll_disable */
      for (int i = 0; i < 400; i++)
        push_random(mixed[$urandom_range(mixed.size() - 1)], 50, 15, 15);
      wait_idle();
      read_back(mixed);
      check_counters("workload");
      case_end();
    endtask

    // READ-MODIFY-WRITE STREAMS
    static task automatic expect_rmw_rate(string name, real rate);
      if (rate > RMW_CYCLES_PER_LINE)
        tb_fail($sformatf("%s stream at %0.3f cycles per line, slower than %0.1f", name, rate, RMW_CYCLES_PER_LINE));
    endtask

    static task automatic run_rmw();
      logic [31:0] partial[$];
      logic [31:0] merged[$];
      logic [31:0] swept[$];
      real rate;
      bit err;

      program_layouts();
      stream_settings();

      // Region 1 holds all three fields, so that no merge is dropped.
      /* verilator unroll_disable */
      for (int i = 0; i < STREAM_LINES; i++) begin
        partial.push_back(line_addr(3, 16'h3000 + i));
        merged.push_back(line_addr(1, 16'h4000 + i));
        swept.push_back(line_addr(40, END_OFFSET - STREAM_LINES + i));
      end
      preload_lines(partial);
      preload_lines(merged);
      switch_region(40, 1);
      preload_lines(swept);

      case_begin("rmw_partial_writes");
      stream_begin(1);
      foreach (partial[i])
        push_partial_write(partial[i]);
      stream_end("partial_write", rate);
      expect_rmw_rate("partial write", rate);
      read_back(partial);
      case_end();

      case_begin("rmw_merges");
      stream_begin(1);
      foreach (merged[i])
        push_update(i % 3, merged[i], $urandom());
      stream_end("merge", rate);
      expect_rmw_rate("merge", rate);
      read_back(merged);
      case_end();

      case_begin("rmw_sweep");
      stream_begin(1);
      start_sweep(40, 3, END_OFFSET - STREAM_LINES, err);
      if (err)
        tb_fail("sweep of region 40 refused");
      wait_sweep_done();
      stream_end("sweep", rate);
      expect_rmw_rate("sweep", rate);
      read_back(swept);
      check_counters("read-modify-write streams");
      case_end();
    endtask

    // ORDERING
    static task automatic same_line_group(logic [31:0] addr, int count);
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++) begin
        case ($urandom_range(5))
          0, 1: u_host.push_read(addr);
          2: push_full_write(addr);
          3: push_partial_write(addr);
          default: push_update($urandom_range(2), addr, $urandom());
        endcase
        if ($urandom_range(1))
          @(posedge mclk);
      end
    endtask

    static task automatic run_ordering();
      logic [31:0] lines[$];
      logic [31:0] sweep_lines[$];
      bit err;

      program_layouts();
      program_desc(5, layout[5]);
      switch_region(7, 1);

      // R1: two and three requests to one line in consecutive cycles
      case_begin("r1_same_line");
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++)
        lines.push_back(line_addr(1, 16'h400 + i));
      preload_lines(lines);
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++) begin
        same_line_group(lines[i], 2 + i % 2);
        clocks($urandom_range(6));
      end
      wait_idle();
      read_back(lines);

      // requests to the line of each sweep step, in the cycles around it
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++)
        sweep_lines.push_back(line_addr(7, END_OFFSET - 48 + i));
      preload_lines(sweep_lines);
      start_sweep(7, 5, END_OFFSET - 48, err);
      if (err)
        tb_fail("sweep of region 7 refused");
      /* verilator unroll_disable */
      for (int step = 0; step < 300; step++) begin
        push_random(sweep_lines[$urandom_range(47)], 40, 20, 20);
        @(posedge mclk);
      end
      wait_sweep_done();
      wait_idle();
      read_back(sweep_lines);
      case_end();

      // R1: a read and a write of the first swept line around its step
      case_begin("r1_sweep_line");
      begin
        logic [31:0] first = line_addr(7, END_OFFSET - 200);
        logic [31:0] pointer;
        logic [31:0] range[$];
        /* verilator unroll_disable */
        for (int i = 0; i < 4; i++)
          range.push_back(line_addr(7, END_OFFSET - 200 + i));
        preload_lines(range);
        // requests to the line enter every cycle while the sweep starts, so that
        // some enter in the cycle after the step for the line
        fork
          start_sweep(7, 1, END_OFFSET - 200, err);
          /* verilator unroll_disable */
          for (int step = 0; step < 160; step++) begin
            if (step % 3 == 2)
              push_full_write(first);
            else
              u_host.push_read(first);
            @(posedge mclk);
          end
        join
        if (err)
          tb_fail("sweep of region 7 refused");
        read_ok(REG_SWEEP_POINTER, pointer);
        board.sweep_pointer_seen(int'(pointer[24:0]), cycle);
        u_host.push_read(first);
        push_full_write(first);
        wait_sweep_done();
        wait_idle(60000);
        read_back(range);
      end
      case_end();

      // R2: a full tracker with a chain on one line, and sch_req_ready dropping after retires
      case_begin("r2_slot_read");
      begin
        logic [31:0] chain = line_addr(1, 16'h580);
        logic [31:0] others[$];
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++)
          others.push_back(line_addr(1, 16'h590 + i));
        board.preload(chain, board.random_line(), 1, 2, 3);
        preload_lines(others);
        u_dram.ready_percent = 50;
        u_dram.latency_min = 8;
        u_dram.latency_max = 12;
        /* verilator unroll_disable */
        for (int i = 0; i < 70; i++)
          u_host.push_read(chain);
        /* verilator unroll_disable */
        for (int i = 0; i < 30; i++) begin
          push_random(chain, 70, 20, 0);
          push_random(others[i % others.size()], 60, 20, 10);
          clocks(3 + $urandom_range(20));
        end
        wait_idle(60000);
        plain_settings();
      end
      case_end();

      // R2: tracker full, retires meeting new requests to the same lines
      case_begin("r2_retire_link");
      lines.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 14; i++)
        lines.push_back(line_addr(1, 16'h500 + i));
      preload_lines(lines);
      /* verilator unroll_disable */
      for (int round = 0; round < 3; round++) begin
        int most_open = 0;
        u_dram.ready_percent = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 80; i++)
          push_random(lines[i % lines.size()], 55, 25, 20);
        /* verilator unroll_disable */
        for (int waited = 0; waited < 300; waited++) begin
          int open_requests = int'(board.host_reads_open) + board.writes_open.size();
          @(posedge mclk);
          if (open_requests > most_open)
            most_open = open_requests;
        end
        // with the scheduler taking nothing, every accepted request holds a tracked line or waits for one
        if (most_open < u_dram.tracked_lines)
          tb_fail($sformatf("round %0d: only %0d host requests open, the tracker never filled", round, most_open));
        u_dram.ready_percent = round == 1 ? 100 : 30 + 20 * round;
        u_dram.latency_min = 8;
        u_dram.latency_max = 30;
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++) begin
          push_random(lines[$urandom_range(lines.size() - 1)], 50, 20, 10);
          clocks($urandom_range(2));
        end
        wait_idle();
      end
      plain_settings();
      read_back(lines);
      case_end();

      // R3: update U1, host write W, update U2 to one line; tag ends as U2's
      case_begin("r3_fold_order");
      begin
        logic [31:0] line = line_addr(1, 16'h600);
        ref_line_t data = board.random_line();
        int tags = u_tag.done_count;
        board.preload(line, board.random_line(), 16'h0001, 16'h0002, 32'h3);
        u_dram.hold_requests = 1;
        u_tag.push(line, 32'h1111);
        wait_done(0, tags + 1);
        u_host.push_write(line, data, '1, 16'h2222, 16'h0022, 32'h22);
        wait_write_accepted(u_host.writes_accepted + 1);
        clocks(30);
        u_tag.push(line, 32'h3333);
        wait_done(0, tags + 2);
        clocks(10);
        u_dram.hold_requests = 0;
        wait_idle();
        u_host.push_read(line);
        wait_idle();
        expect_tag(line, 16'h3333, "U1, W, U2");
        if (board.last_read.exists(line) && board.last_read[line].line != data)
          tb_fail("U1, W, U2: data is not the host write's");

        // the same with a partial write
        line = line_addr(1, 16'h601);
        board.preload(line, board.random_line(), 16'h0001, 16'h0002, 32'h3);
        u_dram.hold_requests = 1;
        u_tag.push(line, 32'h4444);
        wait_done(0, tags + 3);
        u_host.push_write(line, data, 64'h0000_FFFF_0000_FFFF, 16'h5555, 16'h0055, 32'h55);
        wait_write_accepted(u_host.writes_accepted + 1);
        clocks(30);
        u_tag.push(line, 32'h6666);
        wait_done(0, tags + 4);
        clocks(10);
        u_dram.hold_requests = 0;
        wait_idle();
        u_host.push_read(line);
        wait_idle();
        expect_tag(line, 16'h6666, "U1, partial W, U2");
      end

      // the same around the sweep step of the line
      begin
        logic [31:0] line = line_addr(8, END_OFFSET - 16);
        ref_line_t data = board.random_line();
        logic [31:0] pointer;
        logic [31:0] region_lines[$];
        int tags = u_tag.done_count;
        switch_region(8, 1);
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++)
          region_lines.push_back(line_addr(8, END_OFFSET - 16 + i));
        preload_lines(region_lines);
        u_dram.hold_requests = 1;
        u_tag.push(line, 32'h7777);
        wait_done(0, tags + 1);
        u_host.push_write(line, data, '1, 16'h8888, 16'h0088, 32'h88);
        wait_write_accepted(u_host.writes_accepted + 1);
        start_sweep(8, 3, END_OFFSET - 16, err);
        if (err)
          tb_fail("sweep of region 8 refused");
        /* verilator unroll_disable */
        for (int tries = 0; tries < 50; tries++) begin
          read_ok(REG_SWEEP_POINTER, pointer);
          board.sweep_pointer_seen(int'(pointer[24:0]), cycle);
          if (pointer[24:0] > 25'(END_OFFSET - 16))
            break;
        end
        if (pointer[24:0] <= 25'(END_OFFSET - 16))
          tb_fail("the sweep step of the held line was never allocated");
        u_tag.push(line, 32'h9999);
        wait_done(0, tags + 2);
        clocks(10);
        u_dram.hold_requests = 0;
        wait_sweep_done();
        wait_idle();
        u_host.push_read(line);
        wait_idle();
        expect_tag(line, 16'h9999, "U1, W, sweep step, U2");
        if (board.last_read.exists(line) && board.last_read[line].line != data)
          tb_fail("U1, W, sweep step, U2: data is not the host write's");
        read_back(region_lines);
      end
      case_end();

      // R3: a second update of a line at every distance from the first, across the merge's drain
      case_begin("r3_fold_merge");
      begin
        logic [31:0] lines[$];
        u_dram.latency_min = 12;
        u_dram.latency_max = 12;
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++)
          lines.push_back(line_addr(1, 16'h620 + i));
        preload_lines(lines);
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++) begin
          int tags = u_tag.done_count;
          u_tag.push(lines[i], 32'h1000 + i);
          clocks(i);
          u_tag.push(lines[i], 32'h2000 + i);
          wait_done(0, tags + 2);
        end
        wait_idle();
        read_back(lines);
        /* verilator unroll_disable */
        for (int i = 0; i < 40; i++)
          expect_tag(lines[i], 16'h2000 + i, "second update at a distance");
        plain_settings();
      end
      case_end();

      // C2: client update and host write to one line follow allocation order
      case_begin("c2_client_order");
      begin
        logic [31:0] line = line_addr(1, 16'h700);
        ref_line_t data = board.random_line();
        int done_before;
        board.preload(line, board.random_line(), 16'h0101, 16'h0202, 32'h303);

        // update, its done pulse, then the write
        done_before = u_tag.done_count;
        u_tag.push(line, 32'h0505);
        wait_done(0, done_before + 1);
        u_host.push_write(line, data, '1, 16'h0606, 16'h0066, 32'h66);
        wait_idle();
        u_host.push_read(line);
        wait_idle();
        expect_tag(line, 16'h0606, "update then write");

        // write, its response, then the update
        u_host.push_write(line, data, '1, 16'h0707, 16'h0077, 32'h77);
        wait_write_accepted(u_host.writes_accepted + 1);
        /* verilator unroll_disable */
        for (int waited = 0; board.writes_open.size() != 0 && waited < 2000; waited++)
          @(posedge mclk);
        u_key.push(line, 32'h0808);
        u_tag.push(line, 32'h0909);
        wait_idle();
        u_host.push_read(line);
        wait_idle();
        expect_tag(line, 16'h0909, "write then update");
        if (board.last_read.exists(line) && board.last_read[line].key != 16'h0808)
          tb_fail("write then key update: key is not the update's");

        // both in one cycle: either order, checked by the scoreboard
        lines.delete();
        /* verilator unroll_disable */
        for (int i = 0; i < 32; i++)
          lines.push_back(line_addr(1, 16'h710 + i));
        preload_lines(lines);
        /* verilator unroll_disable */
        for (int i = 0; i < 32; i++) begin
          push_update(i % 3, lines[i], $urandom());
          push_full_write(lines[i]);
          if (i % 4 == 0)
            u_host.push_read(lines[i]);
          clocks(1 + $urandom_range(3));
        end
        wait_idle();
        read_back(lines);
        if (u_tag.done_count != u_tag.accepted || u_key.done_count != u_key.accepted ||
            u_dir.done_count != u_dir.accepted)
          tb_fail("a client update has no done pulse");
      end
      check_counters("ordering");
      case_end();

      // Read data two to four cycles after its command. The block cannot pair a half that
      // arrives in the cycle after the command, which no DDR5 read latency comes near.
      case_begin("short_latency");
      lines.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++)
        lines.push_back(line_addr(1 + i % 2, 16'h1200 + i));
      preload_lines(lines);
      u_dram.latency_min = 2;
      u_dram.latency_max = 4;
      /* verilator unroll_disable */
      for (int round = 0; round < 2; round++) begin
        u_dram.oldest_first = round;
        /* verilator unroll_disable */
        for (int i = 0; i < 200; i++) begin
          push_random(lines[$urandom_range(lines.size() - 1)], 50, 20, 15);
          if ($urandom_range(3) == 0)
            @(posedge mclk);
        end
        wait_idle();
      end

      // reads and full writes of distinct lines at the full rate
      u_dram.oldest_first = 1;
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++) begin
        u_host.push_read(lines[i % 32]);
        if (i % 2 == 0)
          push_full_write(line_addr(2, 16'h1240 + i));
      end
      wait_idle();
      plain_settings();
      read_back(lines);
      check_counters("short latency");
      case_end();
    endtask
    // SWEEPS
    static task automatic run_sweep();
      logic [31:0] low[$];
      logic [31:0] high[$];
      logic [31:0] both[$];
      logic [31:0] value;
      bit err;

      program_layouts();

      // R4: a sweep that ends at the top of the region, with traffic at both ends
      case_begin("r4_sweep_wrap");
      switch_region(9, 1);
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++)
        low.push_back(line_addr(9, i));
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++)
        high.push_back(line_addr(9, END_OFFSET - 64 + i));
      preload_lines(high);
      // lines below the start offset are taken to be in the new layout already
      board.region_desc[9] = 3;
      preload_lines(low);
      board.region_desc[9] = 1;
      both = low;
      foreach (high[i])
        both.push_back(high[i]);
      start_sweep(9, 3, END_OFFSET - 64, err);
      if (err)
        tb_fail("sweep of region 9 refused");
      fork
        /* verilator unroll_disable */
        for (int step = 0; step < 500; step++) begin
          if (step % 2 == 0)
            push_random(low[$urandom_range(low.size() - 1)], 40, 30, 15);
          else
            push_random(high[$urandom_range(high.size() - 1)], 40, 30, 15);
          @(posedge mclk);
        end
        wait_sweep_done();
      join
      // a write to a low offset right after the last step, then reads at both ends
      push_full_write(line_addr(9, 16'h10));
      /* verilator unroll_disable */
      for (int i = 0; i < 40; i++)
        push_random(both[$urandom_range(both.size() - 1)], 50, 30, 10);
      wait_idle();
      write_ok(REG_REGION_SEL, 9);
      expect_reg(REG_REGION_DESC, 3, 32'h7, "region 9 after the sweep");
      expect_reg(REG_SWEEP_POINTER, END_OFFSET, 32'h1FF_FFFF, "pointer after a complete sweep");
      expect_reg(REG_SWEEP_STATUS, 32'h2, 32'h7, "sweep status after a clean sweep");
      read_back(both);
      check_counters("sweep wrap");
      case_end();

      // R4: host writes whose address was taken before a sweep and whose last beat comes after it
      case_begin("r4_window_close");
      begin
        logic [31:0] lines[$];
        logic [31:0] targets [2];
        switch_region(16, 1);
        targets = '{line_addr(16, 16'h10), line_addr(16, END_OFFSET - 2)};
        /* verilator unroll_disable */
        for (int i = 0; i < 4; i++)
          lines.push_back(line_addr(16, END_OFFSET - 4 + i));
        lines.push_back(targets[0]);
        preload_lines(lines);
        foreach (targets[k]) begin
          int writes = u_host.writes_accepted;
          u_host.hold_beat1 = 1;
          push_full_write(targets[k]);
          /* verilator unroll_disable */
          for (int waited = 0; !u_host.beat0_taken() && waited < 1000; waited++)
            @(posedge mclk);
          if (k == 0) begin
            // the line below the start offset is in the new layout from the sweep's start
            start_sweep(16, 3, END_OFFSET - 4, err);
            if (err)
              tb_fail("sweep of region 16 refused");
            wait_sweep_done();
          end else begin
            start_sweep(16, 1, END_OFFSET - 4, err);
            if (err)
              tb_fail("second sweep of region 16 refused");
            wait_sweep_done();
          end
          u_host.hold_beat1 = 0;
          wait_write_accepted(writes + 1);
          wait_idle();
          read_back(lines);
        end
        check_counters("window close");
      end
      case_end();

      // R5: the old and new descriptors are in use during a sweep and until its last step retires
      case_begin("r5_desc_in_use");
      begin
        logic [31:0] lines[$];
        logic [31:0] result;
        logic [31:0] before0;
        logic [31:0] before1;
        ref_desc_t other = make_desc(2, 0, 8, 8, 8, 16, 8);
        program_desc(5, layout[5]);
        program_desc(6, layout[6]);
        switch_region(10, 5);
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++)
          lines.push_back(line_addr(10, END_OFFSET - 8 + i));
        preload_lines(lines);
        clear_irq(32'h7F);
        u_dram.hold_requests = 1;
        start_sweep(10, 6, END_OFFSET - 8, err);
        if (err)
          tb_fail("sweep of region 10 refused");
        /* verilator unroll_disable */
        for (int n = 5; n <= 6; n++) begin
          read_ok(REG_DESC_BASE + 12'(8 * n), before0);
          read_ok(REG_DESC_BASE + 12'(8 * n + 4), before1);
          commit_desc(n, other, err, result);
          if (!err || result != 32'h4)
            tb_fail($sformatf("commit of descriptor %0d during the sweep: reg_err %0d, DESC_RESULT 0x%0h", n, err, result));
          expect_reg(REG_DESC_BASE + 12'(8 * n), before0, '1, "descriptor kept after a refused commit");
          expect_reg(REG_DESC_BASE + 12'(8 * n + 4), before1, '1, "descriptor kept after a refused commit");
        end
        expect_reg(REG_IRQ_STATUS, 32'h40, 32'h40, "desc_refused interrupt");
        clear_irq(32'h40);
        /* verilator unroll_disable */
        for (int tries = 0; tries < 40; tries++) begin
          read_ok(REG_SWEEP_POINTER, value);
          if (value[24:0] == 25'(END_OFFSET))
            break;
        end
        if (value[24:0] != 25'(END_OFFSET))
          tb_fail("the sweep did not allocate its last step while the scheduler held its reads");
        board.sweep_pointer_seen(END_OFFSET, cycle);
        // every step is allocated but none has retired
        commit_desc(5, other, err, result);
        if (!err || result[2] != 1)
          tb_fail($sformatf("old descriptor accepted after the last step was allocated, before it retired (0x%0h)", result));
        u_dram.hold_requests = 0;
        wait_sweep_done();
        wait_idle();
        commit_desc(5, other, err, result);
        if (err || result != 0)
          tb_fail($sformatf("old descriptor refused after the sweep ended (DESC_RESULT 0x%0h)", result));
        expect_reg(REG_DESC_BASE + 12'(8 * 5), ref_desc_stage0(other), '1, "descriptor 5 after the commit");
        expect_reg(REG_DESC_BASE + 12'(8 * 5 + 4), ref_desc_stage1(other), '1, "descriptor 5 after the commit");
        commit_desc(6, other, err, result);
        if (!err || result != 32'h4)
          tb_fail($sformatf("new descriptor of region 10 not refused after the sweep (0x%0h)", result));
        read_back(lines);
        clear_irq(32'h7F);
        check_counters("descriptor in use");
      end
      case_end();

      // Requests to the swept lines in every cycle while each sweep starts, so that some
      // are allocated between the start and the opening of the window.
      case_begin("sweep_start");
      begin
        logic [31:0] lines[$];
        switch_region(26, 1);
        /* verilator unroll_disable */
        for (int i = 0; i < 48; i++)
          lines.push_back(line_addr(26, END_OFFSET - 48 + i));
        preload_lines(lines);
        /* verilator unroll_disable */
        for (int round = 0; round < 6; round++) begin
          fork
            start_sweep(26, round % 2 == 0 ? 3 : 1, END_OFFSET - 48, err);
            /* verilator unroll_disable */
            for (int step = 0; step < 600; step++) begin
              if (step % 2 == 0)
                push_random(lines[(step / 2) % 48], 70, 30, 0);
              @(posedge mclk);
            end
          join
          if (err)
            tb_fail("sweep of region 26 refused");
          wait_sweep_done();
          wait_idle();
        end
        read_back(lines);
        check_counters("sweep start");
      end
      case_end();

      // poison bursts under r = 8 and r = 6
      case_begin("poison_layouts");
      begin
        int targets [2] = '{0, 2};
        foreach (targets[k]) begin
          int region = 24 + k;
          logic [31:0] swept[$];
          logic [31:0] bad;
          logic [1:0] rcode = board.descs[targets[k]].rcode;
          switch_region(region, 1);
          /* verilator unroll_disable */
          for (int i = 0; i < 8; i++)
            swept.push_back(line_addr(region, END_OFFSET - 8 + i));
          preload_lines(swept);
          bad = swept[3];
          board.corrupt(bad, board.uncorrectable_pattern(bad));
          if (k == 0) begin
            write_ok(REG_CAP_CTRL, 32'h1);
            write_ok(REG_CAP_CMD, 2);
            board.captures.delete();
          end
          start_sweep(region, targets[k], END_OFFSET - 8, err);
          if (err)
            tb_fail($sformatf("sweep of region %0d refused", region));
          wait_sweep_done();
          wait_idle();
          expect_reg(REG_SWEEP_STATUS, 32'h6, 32'h7, "sweep status after poisoning a line");
          if (board.stored_burst(bad) != ref_poison(rcode))
            tb_fail($sformatf("the uncorrectable line does not hold the poison burst of r code %0d", rcode));
          read_back(swept);
          expect_read(bad, 2'd3, "poisoned line");
          if (k == 0) begin
            check_capture_log("sweep steps and reads after them");
            write_ok(REG_CAP_CTRL, 32'h3);
          end
        end
        write_ok(REG_CAP_CMD, 2);
        check_counters("poison layouts");
      end
      case_end();
    endtask

    // MARKED DEVICE
    static task automatic marked_stream(int region, int device, output real rate);
      logic [31:0] lines[$];
      /* verilator unroll_disable */
      for (int i = 0; i < 80; i++)
        lines.push_back(line_addr(region, 16'h800 + i));
      preload_lines(lines);
      write_ok(REG_MARK, 32'h10 | device);
      board.mark_valid = 1;
      board.mark_device = 4'(device);
      u_dram.failed_valid = 1;
      u_dram.failed_device = device;
      u_host.response_times.delete();
      u_host.record_responses = 1;
      foreach (lines[i])
        u_host.push_read(lines[i]);
      wait_idle();
      u_host.record_responses = 0;
      rate = steady_rate(u_host.response_times);
      foreach (lines[i])
        expect_read(lines[i], board.descs[board.desc_of(lines[i])].rcode == REF_RCODE_R4 ? 2'd2 : 2'd1,
                    "marked failed device");
    endtask

    static task automatic run_marked();
      int regions [3] = '{0, 2, 1};
      real rate;
      real worst = 0.0;
      bit err;

      program_layouts();

      // R6: marked failed device at r = 8, 6 and 4, then an extra error
      case_begin("r6_marked_device");
      foreach (regions[k]) begin
        int region = regions[k];
        int device = 3 + k;
        logic [31:0] lines[$];
        lines.delete();
        marked_stream(region, device, rate);
        $display("marked device %0d, r code %0d: %0.2f cycles per line", device,
                 board.descs[board.desc_of(line_addr(region, 0))].rcode, rate);
        if (rate > worst)
          worst = rate;
        /* verilator unroll_disable */
        for (int i = 0; i < 24; i++)
          lines.push_back(line_addr(region, 16'h900 + i));
        preload_lines(lines);
        foreach (lines[i]) begin
          // one or two further errors on other devices in each codeword, stored so that the retry sees them too
          if (i % 2 == 1 && board.descs[board.desc_of(lines[i])].rcode == REF_RCODE_R6)
            board.corrupt(lines[i], board.uncorrectable_pattern(lines[i], 2, device));
          else
            board.corrupt(lines[i], board.error_pattern(1 + i % 2, device));
          u_host.push_read(lines[i]);
        end
        wait_idle();
        /* verilator unroll_disable */
        for (int i = 0; i < 24; i += 2)
          case (board.descs[board.desc_of(lines[i])].rcode)
            REF_RCODE_R8, REF_RCODE_R6: expect_read(lines[i], 2'd1, "marked device and one error");
            default: expect_read(lines[i], 2'd2, "marked device and one error at r = 4");
          endcase
        /* verilator unroll_disable */
        for (int i = 1; i < 24; i += 2)
          case (board.descs[board.desc_of(lines[i])].rcode)
            REF_RCODE_R8: expect_read(lines[i], 2'd1, "marked device and two errors at r = 8");
            REF_RCODE_R6: expect_read(lines[i], 2'd3, "marked device and two errors at r = 6");
            default: expect_read(lines[i], 2'd2, "marked device and two errors at r = 4");
          endcase
        write_ok(REG_MARK, 0);
        board.mark_valid = 0;
        u_dram.failed_valid = 0;
      end
      $display("FIGURE degraded_cycles_per_line %0.2f", worst);
      write_ok(REG_CAP_CMD, 2);
      check_counters("marked device");
      case_end();

      // C1: a poisoned line stays uncorrectable with a marked device at r = 4
      case_begin("c1_poison_marked");
      begin
        logic [31:0] lines[$];
        logic [31:0] bad = line_addr(11, END_OFFSET - 6);
        int devices [5] = '{0, 2, 5, 8, 9};
        switch_region(11, 1);
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++)
          lines.push_back(line_addr(11, END_OFFSET - 8 + i));
        preload_lines(lines);
        board.corrupt(bad, board.uncorrectable_pattern(bad));
        start_sweep(11, 3, END_OFFSET - 8, err);
        if (err)
          tb_fail("sweep of region 11 refused");
        wait_sweep_done();
        wait_idle();
        expect_reg(REG_SWEEP_STATUS, 32'h6, 32'h7, "sweep status after poisoning a line");
        if (board.stored_burst(bad) != ref_poison(REF_RCODE_R4))
          tb_fail("the uncorrectable line does not hold the r = 4 poison burst");
        write_ok(REG_CAP_CTRL, 32'h1);
        write_ok(REG_CAP_CMD, 2);
        board.captures.delete();
        foreach (devices[k]) begin
          write_ok(REG_MARK, 32'h10 | devices[k]);
          board.mark_valid = 1;
          board.mark_device = 4'(devices[k]);
          u_dram.failed_valid = (k % 2 == 0);
          u_dram.failed_device = devices[k];
          u_host.push_read(bad);
          wait_idle();
          expect_read(bad, 2'd3, $sformatf("poisoned line with device %0d marked", devices[k]));
        end
        check_capture_log("reads with a marked device");
        write_ok(REG_CAP_CTRL, 32'h3);
        write_ok(REG_MARK, 0);
        board.mark_valid = 0;
        u_dram.failed_valid = 0;
        read_back(lines);
        expect_read(bad, 2'd3, "poisoned line without a mark");
        write_ok(REG_CAP_CMD, 2);
        check_counters("poison");
      end
      case_end();
    endtask

    // ERRORS
    static task automatic run_errors();
      logic [31:0] lines[$];
      bit err;

      program_layouts();

      case_begin("errors");
      /* verilator unroll_disable */
      for (int i = 0; i < 96; i++)
        lines.push_back(line_addr(i / 24, 16'hA00 + i % 24));
      preload_lines(lines);
      write_ok(REG_CAP_CTRL, 32'h1);

      // host reads: correctable, transient uncorrectable on the first attempt, and uncorrectable
      u_dram.read_commands.delete();
      foreach (lines[i]) begin
        case (i % 6)
          0, 1: u_dram.add_flip(lines[i], board.correctable_pattern(lines[i]));
          2: board.corrupt(lines[i], board.correctable_pattern(lines[i]));
          3: u_dram.add_flip(lines[i], board.uncorrectable_pattern(lines[i]));
          4: board.corrupt(lines[i], board.uncorrectable_pattern(lines[i]));
          default: ;
        endcase
        u_host.push_read(lines[i]);
      end
      wait_idle();
      foreach (lines[i])
        case (i % 6)
          0, 1, 2: expect_read(lines[i], 2'd1, "correctable error");
          3: expect_read(lines[i], 2'd0, "uncorrectable on the first attempt only");
          4: expect_read(lines[i], 2'd3, "uncorrectable line");
          default: expect_read(lines[i], 2'd0, "clean line");
        endcase

      // Only a read that ended uncorrectable on its first attempt is read again (interface,
      // "Read retry"), so a retry that hides a wrong decode shows as a second command.
      foreach (lines[i]) begin
        int want = i % 6 == 3 || i % 6 == 4 ? 2 : 1;
        int seen = u_dram.read_commands.exists(lines[i]) ? u_dram.read_commands[lines[i]] : 0;
        if (seen != want)
          tb_fail($sformatf("line %h read %0d times for one host read, expected %0d", lines[i], seen, want));
      end

      // two to four symbol errors in each codeword at r = 8, each corrected on its first read
      begin
        logic [31:0] multi[$];
        /* verilator unroll_disable */
        for (int i = 0; i < 36; i++)
          multi.push_back(line_addr(0, 16'hB00 + i));
        preload_lines(multi);
        u_dram.read_commands.delete();
        foreach (multi[i]) begin
          board.corrupt(multi[i], board.error_pattern(2 + i % 3));
          u_host.push_read(multi[i]);
        end
        wait_idle();
        foreach (multi[i]) begin
          expect_read(multi[i], 2'd1, "two to four symbol errors per codeword");
          if (u_dram.read_commands[multi[i]] != 1)
            tb_fail($sformatf("line %h with %0d symbol errors per codeword read %0d times", multi[i], 2 + i % 3,
                              u_dram.read_commands[multi[i]]));
        end
      end

      // partial writes and merges over corrected and uncorrectable lines
      foreach (lines[i]) begin
        if (i % 6 == 4)
          continue;
        if (i % 3 == 0)
          u_dram.add_flip(lines[i], board.correctable_pattern(lines[i]));
        if (i % 2 == 0)
          push_partial_write(lines[i]);
        else
          push_update(i % 3, lines[i], $urandom());
      end
      foreach (lines[i])
        if (i % 6 == 4) begin
          push_partial_write(lines[i]);
          push_update(i % 3, lines[i], $urandom());
        end
      wait_idle();
      read_back(lines);

      // a sweep over corrected and uncorrectable lines
      begin
        logic [31:0] swept[$];
        switch_region(12, 2);
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++)
          swept.push_back(line_addr(12, END_OFFSET - 16 + i));
        preload_lines(swept);
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i += 4)
          u_dram.add_flip(swept[i], board.correctable_pattern(swept[i]));
        board.corrupt(swept[5], board.uncorrectable_pattern(swept[5]));
        u_dram.add_flip(swept[9], board.uncorrectable_pattern(swept[9]));
        start_sweep(12, 1, END_OFFSET - 16, err);
        wait_sweep_done();
        wait_idle();
        expect_reg(REG_SWEEP_STATUS, 32'h6, 32'h7, "sweep over one uncorrectable line");
        read_back(swept);
        expect_read(swept[5], 2'd3, "poisoned by the sweep");
        expect_read(swept[9], 2'd0, "uncorrectable on the sweep's first attempt only");
      end
      write_ok(REG_CAP_CTRL, 32'h3);
      check_counters("errors");
      case_end();

      // R7: buffered reads under a full-rate stream stay within the bound
      case_begin("r7_buffered_wait");
      lines.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 240; i++)
        lines.push_back(line_addr(1 + i % 2, 16'hB00 + i));
      preload_lines(lines);
      u_host.rrsp_ready_percent = 85;
      foreach (lines[i]) begin
        if ($urandom_range(4) == 0)
          u_dram.add_flip(lines[i], board.correctable_pattern(lines[i]));
        u_host.push_read(lines[i]);
      end
      wait_idle();
      u_host.rrsp_ready_percent = 100;
      foreach (lines[i]) begin
        if ($urandom_range(3) == 0)
          u_dram.add_flip(lines[i], board.correctable_pattern(lines[i]));
        u_host.push_read(lines[i]);
      end
      wait_idle();
      check_counters("buffered reads");
      case_end();

      // R7: reads offered before E6 of a buffered read and held there by sch_req_ready
      case_begin("r7_late_transfer");
      begin
        logic [31:0] waiting;
        int first = board.read_req_time.size();
        longint e0;
        longint last_e0 = -1;
        longint late_e0 = -1;
        int late = 0;
        lines.delete();
        /* verilator unroll_disable */
        for (int i = 0; i < 48; i++)
          lines.push_back(line_addr(0, 16'hD00 + i));
        preload_lines(lines);
        waiting = lines[6];
        u_dram.add_flip(waiting, board.correctable_pattern(waiting));
        u_dram.oldest_first = 1;

        // Ready is low in E5 and E6 of the buffered read only. The read that the block offers
        // in E5 then transfers in E7, and its burst still lands ahead of the buffered read.
        u_dram.stall_line = waiting;
        u_dram.stall_from = 5;
        u_dram.stall_to = 6;
        u_dram.stall_armed = 1;
        watch_line = waiting;
        watch_offer = -1;
        watch_armed = 1;
        foreach (lines[i])
          u_host.push_read(lines[i]);
        wait_idle();
        e0 = u_dram.stall_e0;
        u_dram.stall_e0 = -1;
        u_dram.stall_armed = 0;
        u_dram.oldest_first = 0;
        expect_read(waiting, 2'd1, "buffered read");

        // reads behind the sch_req stall whose data came ahead of the buffered read
        /* verilator unroll_disable */
        for (int i = first; i < board.read_req_time.size(); i++)
          if (board.read_req_time[i] < e0 + 6) begin
            if (board.read_req_e0[i] > last_e0)
              last_e0 = board.read_req_e0[i];
          end else if (board.read_req_e0[i] >= 0 && board.read_req_e0[i] < watch_offer) begin
            late++;
            late_e0 = board.read_req_e0[i];
          end
        $display("r7_late_transfer: beat 0 at E0+%0d, E0(last) at E0+%0d, %0d read transferred after E6 with its E0 at E0+%0d",
                 watch_offer - e0, last_e0 - e0, late, late_e0 - e0);
        if (e0 < 0 || watch_offer < 0 || late == 0)
          tb_fail("bench: r7_late_transfer: no read transferred after E6 returned ahead of the buffered read");
      end
      check_counters("late transfers");
      case_end();

      // R7: more buffered host reads waiting than the result table holds, 16 cycles apart
      case_begin("r7_result_table");
      begin
        int first = board.read_req_time.size();
        int most = 0;
        lines.delete();
        /* verilator unroll_disable */
        for (int i = 0; i < 14; i++)
          lines.push_back(line_addr(0, 16'hE00 + i));
        preload_lines(lines);
        u_dram.gap_min = 16;
        u_dram.gap_max = 16;
        u_host.rrsp_ready_percent = 0;
        u_host.response_times.delete();
        u_host.record_responses = 1;
        foreach (lines[i]) begin
          u_dram.add_flip(lines[i], board.error_pattern(1));
          u_host.push_read(lines[i]);
        end

        // hold the host port until the last burst is in and the unit has settled
        /* verilator unroll_disable */
        for (int waited = 0; waited < 4000; waited++) begin
          if (board.read_req_time.size() >= first + lines.size() && u_dram.held.size() == 0 &&
              u_dram.reads_in_flight == 0)
            break;
          @(posedge mclk);
        end
        clocks(32);
        u_host.rrsp_ready_percent = 100;
        wait_idle();
        u_host.record_responses = 0;
        plain_settings();
        foreach (lines[i])
          expect_read(lines[i], 2'd1, "spaced buffered read");

        // most reads between E0 and beat 0 at once
        /* verilator unroll_disable */
        for (int i = first; i < board.read_req_time.size(); i++) begin
          longint t = board.read_req_e0[i];
          int count = 0;
          /* verilator unroll_disable */
          for (int k = first; k < board.read_req_time.size(); k++)
            if (board.read_req_e0[k] >= 0 && board.read_req_e0[k] <= t)
              count++;
          foreach (u_host.response_times[k])
            if (u_host.response_times[k] <= t)
              count--;
          if (count > most)
            most = count;
        end
        $display("r7_result_table: %0d reads, at most %0d waiting at once", lines.size(), most);
        if (most < 10)
          tb_fail($sformatf("bench: r7_result_table: only %0d buffered reads waited at once", most));
      end
      check_counters("spaced buffered reads");
      case_end();

      // R8: partial writes over a corrected read, inside and outside the written bytes
      case_begin("r8_partial_merge");
      lines.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++)
        lines.push_back(line_addr(1 + i % 2, 16'hC00 + i));
      preload_lines(lines);
      foreach (lines[i]) begin
        int byte_index = $urandom_range(63);
        logic [63:0] strobe = board.random_strobe();
        ref_burst_t pattern = board.symbol_error(byte_index / 8, byte_index % 8);
        strobe[byte_index] = (i % 2 == 0);
        if (i % 4 == 3)
          pattern ^= board.symbol_error(8, $urandom_range(7));
        board.corrupt(lines[i], pattern);
        u_host.push_write(lines[i], board.random_line(), strobe, $urandom(), $urandom(), $urandom());
      end
      wait_idle();
      read_back(lines);
      foreach (lines[i])
        expect_read(lines[i], 2'd0, "line after a partial write over a corrected read");
      check_counters("partial merge");
      case_end();
    endtask

    // DFI FAULTS
    static task automatic run_dfi();
      logic [31:0] lines[$];
      logic [31:0] swept[$];
      logic [31:0] status;
      bit err;

      program_layouts();

      case_begin("r9_dfi_gap");
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++)
        lines.push_back(line_addr(1, 16'hD00 + i));
      preload_lines(lines);

      // a gap between the halves, in a stream of reads
      u_dram.add_fault(lines[3], FAULT_DROP_SECOND, 0);
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++)
        u_host.push_read(lines[i]);
      wait_idle();
      expect_read(lines[3], 2'd0, "read whose first burst lost its second half");

      // a late second half followed by more reads
      u_dram.add_fault(lines[14], FAULT_LATE_SECOND, 3);
      /* verilator unroll_disable */
      for (int i = 12; i < 28; i++)
        u_host.push_read(lines[i]);
      wait_idle();

      // halves with no outstanding read
      u_dram.stray_requests = 3;
      /* verilator unroll_disable */
      for (int waited = 0; u_dram.stray_requests != 0 && waited < 500; waited++)
        @(posedge mclk);
      clocks(20);

      // normal traffic
      random_settings();
      /* verilator unroll_disable */
      for (int i = 0; i < 150; i++)
        push_random(lines[$urandom_range(lines.size() - 1)], 50, 20, 15);
      wait_idle();
      plain_settings();
      read_back(lines);
      check_counters("DFI faults");
      case_end();

      // C4: a missing second half during a merge; the update survives the retry
      case_begin("c4_half_merge");
      begin
        logic [31:0] line = line_addr(1, 16'hE00);
        board.preload(line, board.random_line(), 16'h1234, 16'h5678, 32'h9ABC);
        u_dram.add_fault(line, FAULT_DROP_SECOND, 0);
        u_tag.push(line, 32'hC4C4);
        wait_idle();
        u_host.push_read(line);
        wait_idle();
        expect_tag(line, 16'hC4C4, "update over an incomplete first read");
        line = line_addr(2, 16'hE01);
        board.preload(line, board.random_line(), 16'h12, 16'h34, 32'h56);
        u_dram.add_fault(line, FAULT_DROP_SECOND, 0);
        u_dir.push(line, 32'hC4);
        u_key.push(line, 32'h4C);
        wait_idle();
        u_host.push_read(line);
        wait_idle();
        if (board.last_read.exists(line) && (board.last_read[line].dir != 32'hC4 || board.last_read[line].key != 16'h4C))
          tb_fail("dir or key update lost over an incomplete first read");
      end
      check_counters("half merge");
      case_end();

      // C5: a lost first half in back-to-back sweep reads poisons no good line
      case_begin("c5_lost_first_half");
      switch_region(13, 1);
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++)
        swept.push_back(line_addr(13, END_OFFSET - 16 + i));
      preload_lines(swept);
      u_dram.latency_min = 12;
      u_dram.latency_max = 12;
      u_dram.oldest_first = 1;
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++) begin
        u_dram.add_next_fault(FAULT_NONE, 0);
      end
      u_dram.add_next_fault(FAULT_DROP_FIRST, 0);
      start_sweep(13, 1, END_OFFSET - 16, err);
      wait_sweep_done();
      wait_idle();
      if (u_dram.fault_q.size() != 0)
        tb_fail("the lost half was never injected");
      read_ok(REG_SWEEP_STATUS, status);
      if (status[2])
        tb_fail("the sweep poisoned a line after a lost first half");
      plain_settings();
      read_back(swept);
      foreach (swept[i])
        expect_read(swept[i], 2'd0, "line swept across a lost first half");
      check_counters("lost first half");
      case_end();

      // CNT_DFI_DROP held at 0xFFFF by a flood of stray halves
      case_begin("counter_saturation");
      /* verilator unroll_disable */
      for (int part = 0; part < 3; part++) begin
        u_dram.flood = part == 0 ? 32'h1_0004 : 8;
        /* verilator unroll_disable */
        for (int waited = 0; u_dram.flood != 0 && waited < 70000; waited++)
          @(posedge mclk);
        clocks(20);
        if (part == 0)
          expect_reg(REG_CNT_DFI, 32'hFFFF, '1, "CNT_DFI_DROP after more than 65535 stray halves");
        else
          check_counters(part == 1 ? "saturated counter" : "counter after its clearing write");
      end
      case_end();
    endtask
    // SCHEDULER COMMANDS
    // Commands for slots that have no request of that direction at the scheduler.
    static task automatic run_commands();
      logic [31:0] lines[$];

      program_layouts();
      case_begin("stray_commands");
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++)
        lines.push_back(line_addr(1 + i % 2, 16'hE40 + i));
      preload_lines(lines);
      u_dram.stray_command_percent = 40;
      /* verilator unroll_disable */
      for (int round = 0; round < 2; round++) begin
        u_dram.ready_percent = round == 0 ? 100 : 30;
        /* verilator unroll_disable */
        for (int i = 0; i < 200; i++) begin
          push_random(lines[$urandom_range(lines.size() - 1)], 45, 20, 15);
          if ($urandom_range(2) == 0)
            @(posedge mclk);
        end
        wait_idle();
      end
      u_dram.stray_command_percent = 0;
      plain_settings();
      read_back(lines);
      if (u_dram.stray_commands < 100)
        tb_fail($sformatf("only %0d stray commands were issued", u_dram.stray_commands));
      check_counters("stray commands");
      case_end();
    endtask

    // WRITE COMMANDS ON READ DATA
    // Every write command goes in the cycle of the first half of a read burst, W0 on E0.
    static function automatic int reads_met(logic [31:0] reads[$]);
      int met = 0;
      foreach (u_dram.first_half_lines[i])
        foreach (reads[k])
          if (reads[k] == u_dram.first_half_lines[i])
            met++;
      return met;
    endfunction

    static task automatic run_collisions();
      logic [31:0] reads[$];
      logic [31:0] writes[$];
      int met;

      program_layouts();
      case_begin("write_on_first_half");
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++) begin
        reads.push_back(line_addr(1 + i % 2, 16'h1400 + i));
        writes.push_back(line_addr(1 + i % 2, 16'h1480 + i));
      end
      preload_lines(reads);
      preload_lines(writes);
      u_dram.write_on_first_half = 1;
      u_dram.first_half_lines.delete();

      // one host read and one full write at a time
      /* verilator unroll_disable */
      for (int i = 0; i < 8; i++) begin
        u_host.push_read(reads[i]);
        push_full_write(writes[i]);
        wait_idle();
      end
      met = reads_met(reads);
      if (met != 8)
        tb_fail($sformatf("%0d of 8 single host reads had a write command in the cycle of their first half", met));

      // streams of host reads with full and partial writes, at two read latencies
      /* verilator unroll_disable */
      for (int round = 0; round < 2; round++) begin
        u_dram.latency_min = round == 0 ? 20 : 9;
        u_dram.latency_max = u_dram.latency_min;
        /* verilator unroll_disable */
        for (int i = 8 + 20 * round; i < 28 + 20 * round; i++) begin
          u_host.push_read(reads[i]);
          if (i % 2 == 0)
            push_full_write(writes[i]);
          else
            push_partial_write(writes[i]);
        end
        wait_idle();
      end
      u_dram.write_on_first_half = 0;
      plain_settings();

      met = reads_met(reads);
      $display("host reads with a write command in the cycle of their first half: %0d of 48", met);
      if (met < 24)
        tb_fail($sformatf("only %0d of 48 host reads had a write command in the cycle of their first half", met));
      read_back(writes);
      read_back(reads);
      check_counters("write on first half");
      case_end();
    endtask

    // REGISTERS
    static task automatic run_registers();
      logic [31:0] value;
      logic [31:0] result;
      logic [31:0] lines[$];
      bit err;
      ref_desc_t bad;

      case_begin("registers");
      program_layouts();

      // identification and plain access rules
      expect_reg(REG_STATUS, 32'h1, 32'h7, "STATUS after initialization");
      begin
        logic [11:0] unmapped [6] = '{12'h018, 12'h030, 12'h048, 12'h0FC, 12'h140, 12'hFFC};
        foreach (unmapped[i]) begin
          read_reg(unmapped[i], value, err);
          if (!err)
            tb_fail($sformatf("read of unmapped 0x%03h without reg_err", unmapped[i]));
          write_reg(unmapped[i], 32'hFFFF_FFFF, err);
          if (!err)
            tb_fail($sformatf("write of unmapped 0x%03h without reg_err", unmapped[i]));
        end
      end
      read_reg(12'h012, value, err);
      if (!err)
        tb_fail("unaligned read without reg_err");
      write_reg(REG_ID, 0, err);
      if (!err)
        tb_fail("write to ID without reg_err");
      write_reg(REG_SWEEP_POINTER, 0, err);
      if (!err)
        tb_fail("write to SWEEP_POINTER without reg_err");
      expect_reg(REG_ID, 32'h4D44_5031, '1, "ID after a refused write");
      begin
        logic [11:0] write_only [3] = '{REG_DESC_COMMIT, REG_SWEEP_CMD, REG_CAP_CMD};
        foreach (write_only[i]) begin
          read_reg(write_only[i], value, err);
          if (err || value != 0)
            tb_fail($sformatf("read of write-only 0x%03h gave 0x%0h, reg_err %0d", write_only[i], value, err));
        end
      end

      // read and write registers
      write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_reg(REG_IRQ_ENABLE, 32'h7F, '1, "IRQ_ENABLE keeps its seven bits");
      write_ok(REG_IRQ_ENABLE, 0);
      write_ok(REG_REGION_SEL, 32'h1FF);
      expect_reg(REG_REGION_SEL, 32'hFF, '1, "REGION_SEL");
      expect_reg(REG_REGION_DESC, 0, '1, "region 255 after reset");
      write_ok(REG_REGION_SEL, 3);
      expect_reg(REG_REGION_DESC, 3, '1, "region 3 after its switch");
      expect_reg(REG_CAP_CTRL, 32'h3, '1, "CAP_CTRL reset value");
      write_ok(REG_CAP_INDEX, 32'hFFFF_FFFF);
      expect_reg(REG_CAP_INDEX, 32'h3FF, '1, "CAP_INDEX");
      write_ok(REG_SWEEP_START, 32'hFFFF_FFFF);
      expect_reg(REG_SWEEP_START, 32'h1FF_FFFF, '1, "SWEEP_START");
      begin
        logic [11:0] fields [5] = '{REG_DESC_STAGE0, REG_DESC_STAGE1, REG_SWEEP_REGION, REG_SWEEP_DESC, REG_CAP_CTRL};
        logic [31:0] ones [5] = '{32'h001F_3F03, 32'h3F3F_1F3F, 32'hFF, 32'h7, 32'h3};
        foreach (fields[i]) begin
          write_ok(fields[i], 32'hFFFF_FFFF);
          expect_reg(fields[i], ones[i], '1, "register written with all ones");
          write_ok(fields[i], 0);
          expect_reg(fields[i], 0, '1, "register written with zero");
        end
        write_ok(REG_CAP_CTRL, 32'h3);
      end

      // mark
      write_ok(REG_MARK, 32'h13);
      expect_reg(REG_MARK, 32'h13, '1, "MARK");
      write_reg(REG_MARK, 32'h1A, err);
      if (!err)
        tb_fail("MARK with device 10 accepted");
      expect_reg(REG_MARK, 32'h13, '1, "MARK after a refused write");
      write_ok(REG_MARK, 0);
      expect_reg(REG_MARK, 0, '1, "MARK cleared");

      // descriptor checks
      clear_irq(32'h7F);
      program_desc(7, layout[7]);
      expect_reg(REG_DESC_BASE + 12'h38, ref_desc_stage0(layout[7]), '1, "DESC_7_0");
      expect_reg(REG_DESC_BASE + 12'h3C, ref_desc_stage1(layout[7]), '1, "DESC_7_1");
      expect_reg(REG_IRQ_STATUS, 0, 32'h40, "no desc_refused after an accepted commit");
      begin
        ref_desc_t cases [6];
        logic [31:0] want [6];
        cases[0] = make_desc(2, 0, 16, 8, 16, 32, 32);   want[0] = 32'h1;
        cases[1] = make_desc(3, 0, 8, 8, 8, 16, 8);      want[1] = 32'h2;
        cases[2] = make_desc(2, 0, 17, 20, 8, 32, 8);    want[2] = 32'h2;
        cases[3] = make_desc(1, 0, 8, 8, 8, 16, 17);     want[3] = 32'h2;
        cases[4] = make_desc(0, 0, 1, 0, 0, 0, 0);       want[4] = 32'h2;
        cases[5] = make_desc(2, 60, 8, 0, 0, 0, 0);      want[5] = 32'h2;
        foreach (cases[i]) begin
          if (ref_desc_result(cases[i], 0) != want[i][2:0])
            tb_fail($sformatf("bench: descriptor case %0d expectation disagrees with the reference", i));
          commit_desc(6, cases[i], err, result);
          if (!err || result != want[i])
            tb_fail($sformatf("descriptor case %0d: reg_err %0d, DESC_RESULT 0x%0h, expected 0x%0h", i, err, result, want[i]));
        end
        commit_desc(0, cases[0], err, result);
        if (!err || result != 32'h5)
          tb_fail($sformatf("overlapping commit to descriptor 0 in use: DESC_RESULT 0x%0h, expected 0x5", result));
        commit_desc(6, make_desc(2, 0, 0, 0, 0, 0, 32), err, result);
        if (err || result != 0)
          tb_fail("a descriptor with only a directory field refused");

        // a region keeps each descriptor in use until it is switched away
        /* verilator unroll_disable */
        for (int n = 1; n < 8; n++) begin
          switch_region(30, n);
          commit_desc(n, layout[1], err, result);
          if (!err || result != 32'h4)
            tb_fail($sformatf("commit to descriptor %0d of region 30: reg_err %0d, DESC_RESULT 0x%0h, expected in use",
                              n, err, result));
          switch_region(30, 0);
        end
        program_desc(7, layout[7]);
      end
      expect_reg(REG_DESC_BASE + 12'h38, ref_desc_stage0(layout[7]), '1, "DESC_7_0 untouched by other commits");

      // interrupt line
      expect_reg(REG_IRQ_STATUS, 32'h40, 32'h40, "desc_refused set");
      clocks(60);
      if (reg_irq)
        tb_fail("reg_irq high with IRQ_ENABLE clear");
      write_ok(REG_IRQ_ENABLE, 32'h40);
      repeat (4) @(posedge cfg_clk);
      if (!reg_irq)
        tb_fail("reg_irq low with desc_refused set and enabled");
      clear_irq(32'h40);
      repeat (4) @(posedge cfg_clk);
      if (reg_irq)
        tb_fail("reg_irq still high after the W1C write");
      expect_reg(REG_IRQ_STATUS, 0, 32'h40, "desc_refused cleared");
      write_ok(REG_IRQ_ENABLE, 0);

      // sweep commands
      write_ok(REG_SWEEP_REGION, 14);
      write_ok(REG_SWEEP_DESC, 7);
      write_ok(REG_SWEEP_START, END_OFFSET + 1);
      write_reg(REG_SWEEP_CMD, 1, err);
      if (!err)
        tb_fail("sweep with a start offset above 0x1000000 accepted");
      switch_region(14, 7);
      write_ok(REG_REGION_SEL, 14);
      expect_reg(REG_REGION_DESC, 7, '1, "region 14 switched at once");
      expect_reg(REG_SWEEP_POINTER, END_OFFSET, 32'h1FF_FFFF, "pointer after a switch at once");
      expect_reg(REG_STATUS, 0, 32'h2, "sweep_busy after the switch");
      begin
        // a sweep longer than the tracker, held at the scheduler, stays busy
        logic [31:0] held[$];
        /* verilator unroll_disable */
        for (int i = 0; i < 96; i++)
          held.push_back(line_addr(14, END_OFFSET - 96 + i));
        preload_lines(held);
        u_dram.hold_requests = 1;
        start_sweep(14, 7, END_OFFSET - 96, err);
        expect_reg(REG_STATUS, 32'h2, 32'h2, "sweep_busy during a sweep");
        expect_reg(REG_SWEEP_STATUS, 32'h1, 32'h3, "SWEEP_STATUS during a sweep");
        write_reg(REG_SWEEP_CMD, 1, err);
        if (!err)
          tb_fail("second sweep accepted while one runs");
        u_dram.hold_requests = 0;
        wait_sweep_done();
        wait_idle();
        read_back(held);
        expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "sweep_done interrupt");
      end

      // capture log: entries against the scoreboard, freeze on an uncorrectable read
      write_ok(REG_CAP_CMD, 2);
      clear_irq(32'h7F);
      check_counters("before the capture");
      write_ok(REG_CAP_CTRL, 32'h3);
      /* verilator unroll_disable */
      for (int i = 0; i < 10; i++)
        lines.push_back(line_addr(1 + i % 3, 16'hF00 + i));
      preload_lines(lines);
      /* verilator unroll_disable */
      for (int i = 0; i < 10; i++) begin
        if (i % 3 == 1)
          u_dram.add_flip(lines[i], board.correctable_pattern(lines[i]));
        if (i == 7)
          push_partial_write(lines[i]);
        else if (i == 8)
          u_key.push(lines[i], 32'h77);
        else
          u_host.push_read(lines[i]);
      end
      wait_idle();
      board.corrupt(lines[9], board.uncorrectable_pattern(lines[9]));
      u_host.push_read(lines[9]);
      wait_idle();
      expect_reg(REG_STATUS, 32'h4, 32'h4, "capture_frozen in STATUS");
      expect_reg(REG_IRQ_STATUS, 32'h3, 32'h3, "uncorrectable and capture_frozen interrupts");
      read_ok(REG_CAP_STATUS, value);
      if (!value[0] || value[16] || int'(value[15:8]) != board.captures.size())
        tb_fail($sformatf("CAP_STATUS 0x%0h after %0d logged reads", value, board.captures.size()));
      else begin
        logic [127:0] expected[$] = board.captures;
        /* verilator unroll_disable */
        for (int entry = 0; entry < int'(value[15:8]); entry++) begin
          logic [127:0] got;
          int found = -1;
          /* verilator unroll_disable */
          for (int word = 0; word < 4; word++) begin
            write_ok(REG_CAP_INDEX, (word << 8) | entry);
            read_ok(REG_CAP_DATA, got[32*word +: 32]);
          end
          foreach (expected[k])
            if (found < 0 && expected[k] == got)
              found = k;
          if (found < 0)
            tb_fail($sformatf("capture entry %0d 0x%032h matches no logged result", entry, got));
          else
            expected.delete(found);
        end
        if (expected.size() != 0)
          tb_fail($sformatf("capture log misses %0d logged reads, the first 0x%032h", expected.size(), expected[0]));
      end
      // the data path runs on while frozen
      u_host.push_read(lines[0]);
      wait_idle();
      read_ok(REG_CAP_STATUS, value);
      if (int'(value[15:8]) != board.captures.size() - 1)
        tb_fail("the frozen capture log took another entry");
      write_ok(REG_CAP_CMD, 2);
      expect_reg(REG_CAP_STATUS, 0, 32'h1_FF01, "CAP_STATUS after unfreeze");
      read_reg(REG_CAP_DATA, value, err);
      if (!err)
        tb_fail("CAP_DATA read without reg_err while not frozen");
      write_ok(REG_CAP_CMD, 1);
      expect_reg(REG_CAP_STATUS, 1, 32'h1_FF01, "CAP_STATUS after freeze by command");
      write_ok(REG_CAP_CMD, 3);
      expect_reg(REG_CAP_STATUS, 0, 32'h1, "both command bits unfreeze");
      write_ok(REG_CAP_CTRL, 0);
      u_host.push_read(lines[1]);
      wait_idle();
      expect_reg(REG_CAP_STATUS, 0, 32'h1_FF01, "nothing logged with logging off");
      write_ok(REG_CAP_CTRL, 32'h3);
      board.captures.delete();

      // counters clear on any write
      u_dram.add_flip(lines[2], board.correctable_pattern(lines[2]));
      u_host.push_read(lines[2]);
      wait_idle();
      read_ok(REG_CNT_CORRECTED, value);
      if (value != board.cnt_corrected)
        tb_fail($sformatf("CNT_CORRECTED %0d, expected %0d", value, board.cnt_corrected));
      write_ok(REG_CNT_CORRECTED, 32'h1234);
      expect_reg(REG_CNT_CORRECTED, 0, '1, "CNT_CORRECTED after a write");
      board.cnt_corrected = 0;
      clear_irq(32'h7F);
      check_counters("registers");
      case_end();
    endtask
    // RESETS

    // Requests not yet taken are dropped, as a host and clients do at a reset.
    static task automatic drop_pending_requests();
      u_host.flush();
      u_tag.flush();
      u_key.flush();
      u_dir.flush();
    endtask

    // mrst_n at a random point of the mclk period; the scheduler holds it
    // until the reads it has issued have returned. The half step keeps both reset
    // edges off the clock edge that the caller woke on.
    static task automatic mclk_reset(int length);
      logic [31:0] undefined[$];
      #(period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      mrst_n = 0;
      drop_pending_requests();
      // the block may answer up to the 4th edge; from the 5th on the monitors ignore it
      clocks(5);
      board.reset_flush(undefined);
      u_host.flush_responses();
      clocks(length - 5);
      /* verilator unroll_disable */
      for (int waited = 0; u_dram.reads_in_flight != 0 && waited < 200; waited++)
        @(posedge mclk);
      #(period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      mrst_n = 1;
      release_cycle = cycle;
      ready_seen_after_release = 0;
      foreach (undefined[i])
        board.preload(undefined[i], board.random_line(), 0, 0, 0);
    endtask

    static task automatic cfg_reset(int length);
      #(cfg_period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      cfg_rst_n = 0;
      u_regs.abandon();
      repeat (length) @(posedge cfg_clk);
      #(cfg_period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      cfg_rst_n = 1;
    endtask

    static task automatic reset_traffic(int count);
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++)
        push_random(reset_lines[$urandom_range(reset_lines.size() - 1)], 40, 25, 15);
    endtask

    // A register write met by a reset in a given cfg_clk cycle of its transfer.
    // The master side keeps the four phases going on its own: it lowers reg_req
    // when it sees reg_ack, or bridge_hold edges later, and it drops the transfer
    // at its own reset.

    static task automatic bridge_master(int limit);
      int edges = 0;
      while (!bridge_done && edges < limit) begin
        @(negedge cfg_clk);
        edges++;
        if (!cfg_rst_n)
          break;
        if (reg_req && reg_ack) begin
          if (bridge_ack_cycle < 0)
            bridge_ack_cycle = cycle;
          if (bridge_hold > 0)
            bridge_hold--;
          else
            u_regs.drop();
        end else if (!reg_req && !reg_ack && bridge_ack_cycle >= 0) begin
          u_regs.abandon();
          bridge_done = 1;
        end
      end
    endtask

    static task automatic bridge_reset(int kind, int edges, int hold = 0);
      logic [31:0] value;
      bit acked;
      bit err;
      bit fell;

      write_ok(REG_IRQ_ENABLE, 32'h15);
      bridge_ack_cycle = -1;
      bridge_done = 0;
      bridge_hold = hold;
      u_regs.raise(1, REG_IRQ_ENABLE, 32'h2A);

      // The reset comes right after the rising edge numbered edges, counted from the
      // rise of reg_req, which the master drives on falling edges.
      if (edges > 0) begin
        bridge_master(edges - 1);
        @(posedge cfg_clk);
      end
      case (kind)
        0: begin
          // mrst_n alone: the transfer completes and is executed once
          fork
            mclk_reset(MRST_MIN_CYCLES);
            bridge_master(600);
          join
          if (!bridge_done)
            bridge_master(600);
          if (!bridge_done)
            tb_fail($sformatf("register write met by mrst_n at edge %0d never completed", edges));
          wait_init();
          read_ok(REG_IRQ_ENABLE, value);
          if (bridge_ack_cycle >= 0 && bridge_ack_cycle < release_cycle) begin
            if (value != 0)
              tb_fail($sformatf("write acknowledged before or during mrst_n (edge %0d) executed after it: 0x%0h",
                                edges, value));
          end else if (value != 32'h2A) begin
            tb_fail($sformatf("write waiting across mrst_n (edge %0d) not executed after it: 0x%0h", edges, value));
          end
        end
        1: begin
          // cfg_rst_n alone: abandoned, executed or not, and the next access works
          if (!bridge_done)
            cfg_reset(CFG_RST_MIN);
          u_regs.raise(0, REG_IRQ_ENABLE, 0);
          u_regs.wait_ack(30, acked, value, err);
          if (!acked)
            tb_fail($sformatf("first register access after cfg_rst_n (edge %0d) not acknowledged", edges));
          else if (err || (value != 32'h15 && value != 32'h2A))
            tb_fail($sformatf("IRQ_ENABLE reads 0x%0h after cfg_rst_n at edge %0d of a write", value, edges));
          else if (bridge_done && value != 32'h2A)
            tb_fail($sformatf("completed write lost (edge %0d): 0x%0h", edges, value));
          u_regs.lower(10, fell);
          if (!fell)
            tb_fail("reg_ack did not fall after the first access past cfg_rst_n");
        end
        default: begin
          // both together: both halves start idle and nothing is executed
          fork
            mclk_reset(MRST_MIN_CYCLES);
            cfg_reset(CFG_RST_MIN);
          join
          if (!bridge_done)
            u_regs.abandon();
          wait_init();
          read_ok(REG_IRQ_ENABLE, value);
          if (value != 0)
            tb_fail($sformatf("IRQ_ENABLE 0x%0h after both resets at edge %0d of a write", value, edges));
        end
      endcase
      write_ok(REG_IRQ_ENABLE, 0);
    endtask

    // Every register against its reset value.
    static task automatic check_reset_values(string what);
      logic [11:0] zero [19] = '{REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_MARK, REG_DESC_STAGE0, REG_DESC_STAGE1,
                                 REG_DESC_RESULT, REG_REGION_SEL, REG_SWEEP_REGION, REG_SWEEP_DESC, REG_SWEEP_START,
                                 REG_SWEEP_STATUS, REG_SWEEP_POINTER, REG_CAP_STATUS, REG_CAP_INDEX,
                                 REG_CNT_CORRECTED, REG_CNT_UNCORR, REG_CNT_FIELD, REG_CNT_DFI, REG_CNT_MERGE};
      int regions [4] = '{0, 20, 21, 255};
      logic [31:0] result;
      bit err;
      expect_reg(REG_ID, 32'h4D44_5031, '1, what);
      expect_reg(REG_PARAMS, 32'd32, '1, what);
      expect_reg(REG_STATUS, 32'h1, '1, what);
      expect_reg(REG_CAP_CTRL, 32'h3, '1, what);
      foreach (zero[i])
        expect_reg(zero[i], 0, '1, what);
      /* verilator unroll_disable */
      for (int n = 0; n < 8; n++) begin
        expect_reg(REG_DESC_BASE + 12'(8 * n), 0, '1, what);
        expect_reg(REG_DESC_BASE + 12'(8 * n + 4), 0, '1, what);
      end
      foreach (regions[i]) begin
        write_ok(REG_REGION_SEL, regions[i]);
        expect_reg(REG_REGION_DESC, 0, '1, what);
      end
      write_ok(REG_REGION_SEL, 0);

      // every region refers to descriptor 0 after a reset
      commit_desc(0, make_desc(2, 0, 16, 16, 16, 32, 32), err, result);
      if (!err || result != 32'h4)
        tb_fail($sformatf("%s: commit to descriptor 0 gave reg_err %0d, DESC_RESULT 0x%0h, expected in use", what,
                          err, result));
      expect_reg(REG_DESC_BASE, 0, '1, what);
      expect_reg(REG_DESC_BASE + 12'h4, 0, '1, what);
    endtask

    // Non-reset values in every mclk register, then mrst_n.
    static task automatic reset_values_case();
      logic [31:0] lines[$];
      logic [31:0] swept[$];
      logic [31:0] value;
      logic [31:0] result;
      logic [127:0] entry_before;
      logic [127:0] entry_after;
      logic [11:0] counters [5] = '{REG_CNT_CORRECTED, REG_CNT_UNCORR, REG_CNT_FIELD, REG_CNT_DFI, REG_CNT_MERGE};
      bit err;

      case_begin("reset_values");
      check_reset_values("reset value after power-up");

      // traffic that moves every counter and freezes the log
      program_desc(5, make_desc(1, 0, 8, 8, 8, 16, 16));
      switch_region(20, 5);
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++)
        lines.push_back(line_addr(20, 16'h30 + i));
      lines.push_back(line_addr(0, 16'h30));
      preload_lines(lines);
      u_dram.add_flip(lines[0], board.correctable_pattern(lines[0]));
      u_tag.push(lines[0], 32'h77);
      u_host.push_read(lines[2]);
      u_host.push_write(lines[4], board.random_line(), '1, 16'h1, 16'h2, 32'h3);
      wait_idle();
      board.corrupt(lines[1], board.uncorrectable_pattern(lines[1]));
      u_host.push_write(lines[1], board.random_line(), 64'hFF, 16'h4, 16'h5, 32'h6);
      wait_idle();
      u_dram.stray_requests = 2;
      /* verilator unroll_disable */
      for (int waited = 0; u_dram.stray_requests != 0 && waited < 500; waited++)
        @(posedge mclk);
      clocks(20);
      foreach (counters[i]) begin
        read_ok(counters[i], value);
        if (value == 0)
          tb_fail($sformatf("counter 0x%03h is still 0 before mrst_n, so its reset goes untested", counters[i]));
      end
      write_ok(REG_CAP_CMD, 1);
      read_capture_entry(0, entry_before);

      // registers away from their reset values
      commit_desc(6, make_desc(3, 0, 8, 8, 8, 16, 8), err, result);
      if (!err)
        tb_fail("a descriptor with r code 3 was accepted");
      write_ok(REG_IRQ_ENABLE, 32'h55);
      write_ok(REG_REGION_SEL, 20);
      write_ok(REG_CAP_INDEX, 32'h2AB);
      write_ok(REG_CAP_CTRL, 0);
      write_ok(REG_MARK, 32'h15);
      board.mark_valid = 1;
      board.mark_device = 4'd5;

      // a sweep longer than the tracker, held at the scheduler, is still busy at the reset
      /* verilator unroll_disable */
      for (int i = 0; i < 96; i++)
        swept.push_back(line_addr(21, END_OFFSET - 96 + i));
      preload_lines(swept);
      u_dram.hold_requests = 1;
      start_sweep(21, 5, END_OFFSET - 96, err);
      if (err)
        tb_fail("sweep of region 21 refused");
      expect_reg(REG_STATUS, 32'h7, 32'h7, "STATUS before mrst_n");
      expect_reg(REG_CAP_STATUS, 32'h1, 32'h1, "CAP_STATUS before mrst_n");

      mclk_reset(MRST_MIN_CYCLES);
      u_dram.hold_requests = 0;
      wait_init();
      check_reset_values("reset value after mrst_n");

      // the log memory keeps its contents through mrst_n
      write_ok(REG_CAP_CMD, 1);
      read_capture_entry(0, entry_after);
      if (entry_after != entry_before)
        tb_fail($sformatf("capture entry 0 changed across mrst_n: 0x%032h, before 0x%032h", entry_after, entry_before));
      write_ok(REG_CAP_CMD, 2);
      write_ok(REG_CAP_INDEX, 0);
      check_counters("reset values");
      case_end();
    endtask

    // REGION_DESC, DESC_COMMIT and SWEEP_CMD wait for the table initialization; STATUS does not.
    static task automatic init_wait_case();
      logic [31:0] value;
      bit err;

      case_begin("init_wait");
      /* verilator unroll_disable */
      for (int kind = 0; kind < 3; kind++) begin
        fork
          mclk_reset(MRST_MIN_CYCLES);
          begin
            wait (mrst_n === 1'b0);
            wait (mrst_n === 1'b1);
            read_reg(REG_STATUS, value, err);
            // 256 table writes cannot be done by the time this read is served
            if (err || value[0])
              tb_fail($sformatf("STATUS read in initialization: 0x%0h, reg_err %0d", value, err));
            if (kind == 2) begin
              sweep_region_now = 0;
              sweep_desc_now = 0;
              sweep_start_now = END_OFFSET;
              write_ok(REG_SWEEP_START, END_OFFSET);
            end
            u_regs.rise_limit = 60;
            case (kind)
              0: begin
                read_reg(REG_REGION_DESC, value, err);
                if (err || value != 0)
                  tb_fail($sformatf("REGION_DESC read in initialization: 0x%0h, reg_err %0d", value, err));
              end
              1: begin
                write_reg(REG_DESC_COMMIT, 1, err);
                if (err)
                  tb_fail("commit of a plain descriptor refused in initialization");
              end
              default: begin
                write_reg(REG_SWEEP_CMD, 1, err);
                if (err)
                  tb_fail("switch of region 0 refused in initialization");
              end
            endcase
            u_regs.rise_limit = u_regs.ACK_RISE_EDGES;
            expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS right after an access that waits for initialization");
          end
        join
        wait_init();
        if (kind == 2)
          wait_sweep_done();
      end
      expect_reg(REG_DESC_RESULT, 0, '1, "DESC_RESULT after the commit in initialization");
      check_counters("init wait");
      case_end();
    endtask

    // Each reset alone with test_mode high, which bypasses its synchronizer.
    static task automatic test_mode_case();
      logic [31:0] result;
      bit err;

      case_begin("test_mode_reset");
      write_ok(REG_IRQ_ENABLE, 32'h40);
      commit_desc(6, make_desc(3, 0, 0, 0, 0, 0, 0), err, result);
      repeat (4) @(posedge cfg_clk);
      if (!reg_irq)
        tb_fail("reg_irq low with desc_refused set and enabled");
      test_mode = 1;
      cfg_reset(CFG_RST_MIN);
      repeat (4) @(posedge cfg_clk);
      if (!reg_irq)
        tb_fail("reg_irq did not return after cfg_rst_n alone");

      reset_traffic(80);
      clocks(60);
      mclk_reset(MRST_MIN_CYCLES);
      wait_init();
      expect_reg(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after mrst_n in test mode");
      reset_traffic(80);
      wait_idle();
      read_back(reset_lines);
      test_mode = 0;
      check_counters("test mode");
      case_end();
    endtask

    static task automatic run_resets();
      logic [31:0] value;
      bit err;
      bit acked;
      bit fell;

      reset_values_case();
      init_wait_case();
      /* verilator unroll_disable */
      for (int i = 0; i < 64; i++)
        reset_lines.push_back(line_addr(0, 16'h40 * i + 5));
      preload_lines(reset_lines);
      test_mode_case();

      case_begin("resets");
      random_settings();

      // mrst_n alone in mid-traffic, an access in the first cycle after
      write_ok(REG_IRQ_ENABLE, 32'h11);
      reset_traffic(200);
      clocks(150 + $urandom_range(100));
      fork
        mclk_reset(MRST_MIN_CYCLES);
        begin
          // requests and a register transfer raised right after the release
          wait (mrst_n === 1'b0);
          wait (mrst_n === 1'b1);
          u_host.push_read(reset_lines[0]);
          u_tag.push(reset_lines[1], 32'hABCD);
          u_regs.access(0, REG_ID, 0, value, err);
          if (err || value != 32'h4D44_5031)
            tb_fail("register read right after mrst_n failed");
        end
      join
      wait_init();
      wait_idle();
      read_back(reset_lines);
      expect_reg(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after mrst_n");

      // cfg_rst_n alone in mid-traffic
      write_ok(REG_IRQ_ENABLE, 32'h21);
      reset_traffic(200);
      clocks(100);
      u_regs.raise(0, REG_PARAMS, 0);
      repeat (2) @(posedge cfg_clk);
      cfg_reset(CFG_RST_MIN);
      u_regs.raise(0, REG_ID, 0);
      u_regs.wait_ack(30, acked, value, err);
      if (!acked || err || value != 32'h4D44_5031)
        tb_fail("register read in the first cycle after cfg_rst_n failed");
      u_regs.lower(10, fell);
      wait_idle();
      expect_reg(REG_IRQ_ENABLE, 32'h21, '1, "IRQ_ENABLE kept across cfg_rst_n");
      write_ok(REG_IRQ_ENABLE, 0);

      // both at their minimum lengths, together
      reset_traffic(100);
      clocks(80);
      fork
        mclk_reset(MRST_MIN_CYCLES);
        cfg_reset(CFG_RST_MIN);
      join
      wait_init();
      u_host.push_read(reset_lines[2]);
      wait_idle();

      // from random states
      /* verilator unroll_disable */
      for (int round = 0; round < 4; round++) begin
        random_settings();
        write_ok(REG_CAP_INDEX, $urandom_range(1023));
        reset_traffic(120);
        clocks(20 + $urandom_range(300));
        case (round % 3)
          0: mclk_reset(MRST_MIN_CYCLES + $urandom_range(20));
          1: cfg_reset(CFG_RST_MIN);
          default: fork
            mclk_reset(MRST_MIN_CYCLES);
            cfg_reset(CFG_RST_MIN + $urandom_range(2));
          join
        endcase
        wait_init();
        wait_idle();
        if (round % 3 != 1)
          expect_reg(REG_CAP_INDEX, 0, '1, "CAP_INDEX after mrst_n");
      end
      plain_settings();
      read_back(reset_lines);

      // in each cfg_clk cycle of a register transfer
      /* verilator unroll_disable */
      for (int step = 0; step < 27; step++)
        bridge_reset(step % 3, step / 3);

      // a master that keeps reg_req up after reg_ack until mrst_n has ended
      /* verilator unroll_disable */
      for (int edges = 0; edges < 9; edges++)
        bridge_reset(0, edges, 8);
      read_back(reset_lines);
      check_counters("resets");
      case_end();

      // C3: mrst_n with requests held at the scheduler
      case_begin("c3_sched_reset");
      u_dram.latency_min = 40;
      u_dram.latency_max = 50;
      reset_traffic(40);
      clocks(60);
      u_dram.hold_requests = 1;
      reset_traffic(60);
      clocks(200);
      if (u_dram.held.size() == 0)
        tb_fail("the scheduler holds no request before the reset");
      mclk_reset(MRST_MIN_CYCLES);
      if (u_dram.held.size() != 0)
        tb_fail("the scheduler kept requests across mrst_n");
      u_dram.hold_requests = 0;
      wait_init();
      plain_settings();
      reset_traffic(150);
      wait_idle();
      read_back(reset_lines);

      // mrst_n while sch_req is refused, so that its skid register is full; a request
      // offered after the release would be taken and match no request
      u_dram.ready_percent = 0;
      reset_traffic(40);
      clocks(200);
      if (!sch_req_valid)
        tb_fail("no scheduler request is offered before the reset");
      mclk_reset(MRST_MIN_CYCLES);
      wait_init();
      plain_settings();
      clocks(100);
      reset_traffic(100);
      wait_idle();
      read_back(reset_lines);
      check_counters("scheduler reset");
      case_end();
    endtask

    // CLIENTS
    static task automatic run_clients();
      logic [31:0] lines[$];
      case_begin("clients");
      program_layouts();
      /* verilator unroll_disable */
      for (int i = 0; i < 24; i++)
        lines.push_back(line_addr(i % 2 == 0 ? 1 : 4, 16'h1000 + i));
      preload_lines(lines);
      /* verilator unroll_disable */
      for (int round = 0; round < 4; round++) begin
        random_settings();
        u_dram.hold_requests = (round % 2 == 1);
        /* verilator unroll_disable */
        for (int i = 0; i < 120; i++) begin
          logic [31:0] line = lines[$urandom_range(lines.size() - 1)];
          if ($urandom_range(4) == 0)
            push_random(line, 50, 30, 20);
          else
            push_update($urandom_range(2), line, $urandom());
          if ($urandom_range(2) == 0)
            @(posedge mclk);
        end
        clocks(200);
        u_dram.hold_requests = 0;
        wait_idle();
      end
      plain_settings();
      read_back(lines);
      if (u_tag.done_count != u_tag.accepted || u_key.done_count != u_key.accepted ||
          u_dir.done_count != u_dir.accepted)
        tb_fail("done pulses and accepted updates differ in number");
      check_counters("clients");
      case_end();

      // host response ports held off while writes and reads complete
      case_begin("host_backpressure");
      lines.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++)
        lines.push_back(line_addr(i % 2 == 0 ? 1 : 4, 16'h1100 + i));
      preload_lines(lines);
      u_host.wrsp_ready_percent = 0;
      u_host.rrsp_ready_percent = 0;
      foreach (lines[i])
        case (i % 3)
          0: u_host.push_read(lines[i]);
          1: push_full_write(lines[i]);
          default: push_partial_write(lines[i]);
        endcase
      clocks(800);
      u_host.wrsp_ready_percent = 100;
      u_host.rrsp_ready_percent = 100;
      wait_idle();

      // every slot a host read behind the held port, at the longest read latency
      u_dram.latency_min = 56;
      u_dram.latency_max = 56;
      u_host.rrsp_ready_percent = 0;
      foreach (lines[i]) begin
        if (i % 4 == 1)
          u_dram.add_flip(lines[i], board.correctable_pattern(lines[i]));
        u_host.push_read(lines[i]);
      end
      clocks(400);
      u_host.rrsp_ready_percent = 100;
      wait_idle();
      plain_settings();
      read_back(lines);
      check_counters("host backpressure");
      case_end();

      // odd field widths, and fields packed with no bit between them
      case_begin("field_widths");
      program_desc(5, make_desc(2, 1, 7, 9, 5, 15, 13));
      program_desc(6, make_desc(1, 0, 6, 6, 3, 9, 23));
      switch_region(5, 5);
      switch_region(6, 6);
      lines.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++)
        lines.push_back(line_addr(5 + i % 2, 16'h1200 + i));
      preload_lines(lines);
      /* verilator unroll_disable */
      for (int i = 0; i < 96; i++) begin
        logic [31:0] line = lines[$urandom_range(lines.size() - 1)];
        if ($urandom_range(3) == 0)
          push_partial_write(line);
        else
          push_update($urandom_range(2), line, $urandom());
      end
      wait_idle();
      read_back(lines);
      check_counters("field widths");
      case_end();
    endtask

    // FULL WRITE RATE
    static task automatic run_write_rate();
      logic [31:0] lines[$];
      int base;
      int steady_cycles = 0;
      int ready_low = 0;
      real rate;

      case_begin("full_write_rate");
      plain_settings();
      /* verilator unroll_disable */
      for (int i = 0; i < 400; i++)
        lines.push_back(line_addr(3, 16'h800 + i));

      base = u_host.writes_accepted;
      u_dram.command_times.delete();
      u_dram.time_writes = 1;
      u_dram.time_commands = 1;
      foreach (lines[i])
        push_full_write(lines[i]);

      // ready is sampled between the 40th and the 360th accepted write
      fork
        wait_idle();
        begin
          wait (u_host.writes_accepted >= base + 40);
          while (u_host.writes_accepted < base + 360 && steady_cycles < 4000) begin
            @(negedge mclk);
            steady_cycles++;
            if (host_wreq_valid && !host_wreq_ready)
              ready_low++;
          end
        end
      join
      u_dram.time_commands = 0;

      rate = steady_rate(u_dram.command_times);
      $display("full_write_rate: %0.3f cycles per write command, host_wreq_ready low in %0d of %0d cycles", rate,
               ready_low, steady_cycles);
      if (rate > 2.0 || rate < 0.0)
        tb_fail($sformatf("full writes of distinct lines at %0.3f cycles per line, the rate is 2", rate));
      if (ready_low != 0)
        tb_fail($sformatf("host_wreq_ready low in %0d steady cycles of a full write stream", ready_low));
      read_back(lines);
      check_counters("full write rate");
      case_end();
    endtask

    // BRIDGE AFTER CFG_RST_N
    // A REGION_DESC read waits in mclk for initialization and is abandoned by cfg_rst_n
    // after edges cfg_clk edges. The master then writes IRQ_ENABLE or reads ID, either
    // with reg_req kept high through the reset or raised gap cycles after it.
    static task automatic bridge_abandon(int edges, bit hold, int gap, bit write, inout int slowest);
      string what = $sformatf("%0s after cfg_rst_n at edge %0d (hold %0d, gap %0d)", write ? "write" : "ID read",
                              edges, hold, gap);
      logic [31:0] value;
      bit acked;
      bit err;
      bit fell;
      int waited;

      write_ok(REG_IRQ_ENABLE, 0);
      mclk_reset(MRST_MIN_CYCLES);
      u_regs.raise(0, REG_REGION_DESC, 0);
      repeat (edges) @(posedge cfg_clk);

      #(cfg_period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      cfg_rst_n = 0;
      if (hold)
        u_regs.raise(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h55);
      else
        u_regs.abandon();
      repeat (CFG_RST_MIN) @(posedge cfg_clk);
      #(cfg_period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      cfg_rst_n = 1;

      if (!hold) begin
        repeat (gap - 1) @(negedge cfg_clk);
        u_regs.raise(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h55);
      end
      waited = 0;
      /* verilator unroll_disable */
      for (acked = 0; !acked && waited < 60; waited++)
        u_regs.wait_ack(1, acked, value, err);
      if (waited > slowest)
        slowest = waited;
      if (!acked) begin
        tb_fail($sformatf("%s not acknowledged", what));
        u_regs.wait_ack(2000, acked, value, err);
      end else if (err || value != (write ? 32'h0 : 32'h4D44_5031)) begin
        tb_fail($sformatf("%s answered 0x%08h, reg_err %0d", what, value, err));
      end
      u_regs.lower(10, fell);
      if (!fell)
        tb_fail($sformatf("reg_ack did not fall after the %s", what));

      u_regs.access(0, REG_ID, 0, value, err);
      if (err || value != 32'h4D44_5031)
        tb_fail($sformatf("next ID read after the %s: 0x%08h, reg_err %0d", what, value, err));
      expect_reg(REG_IRQ_ENABLE, write ? 32'h55 : 32'h0, '1, what);
      wait_init();
    endtask

    static task automatic run_bridge();
      int slowest = 0;

      case_begin("bridge_abandon");
      /* verilator unroll_disable */
      for (int edges = 0; edges < 34; edges++) begin
        bridge_abandon(edges, 1, 0, 1, slowest);
        bridge_abandon(edges, 0, 1 + edges % 5, 1, slowest);
        bridge_abandon(edges, edges % 2, 1 + edges % 5, 0, slowest);
      end
      $display("bridge_abandon: first transfer acknowledged at most %0d cfg_clk cycles after cfg_rst_n", slowest);
      write_ok(REG_IRQ_ENABLE, 0);
      case_end();
    endtask

    // RANDOM
    static task automatic run_random(int seed);
      logic [31:0] lines[$];
      bit err;
      case_begin("random");
      program_layouts();
      /* verilator unroll_disable */
      for (int i = 0; i < 160; i++)
        lines.push_back(line_addr($urandom_range(4), 16'h2000 + $urandom_range(400)));
      preload_lines(lines);
      /* verilator unroll_disable */
      for (int round = 0; round < 6; round++) begin
        random_settings();
        /* verilator unroll_disable */
        for (int i = 0; i < 150; i++) begin
          logic [31:0] line = lines[$urandom_range(lines.size() - 1)];
          if ($urandom_range(9) == 0)
            u_dram.add_flip(line, $urandom_range(5) == 0 ? board.uncorrectable_pattern(line) : board.correctable_pattern(line));
          push_random(line, 45, 20, 15);
          if ($urandom_range(3) == 0)
            @(posedge mclk);
        end
        if (round == 2) begin
          u_dram.add_next_fault(FAULT_DROP_SECOND, 0);
        end
        if (round == 4) begin
          logic [31:0] swept[$];
          switch_region(15, 1 + $urandom_range(3));
          /* verilator unroll_disable */
          for (int i = 0; i < 24; i++)
            swept.push_back(line_addr(15, END_OFFSET - 24 + i));
          preload_lines(swept);
          start_sweep(15, 1 + $urandom_range(3), END_OFFSET - 24, err);
          /* verilator unroll_disable */
          for (int i = 0; i < 100; i++) begin
            push_random(swept[$urandom_range(23)], 40, 20, 20);
            @(posedge mclk);
          end
          wait_sweep_done();
          foreach (swept[i])
            lines.push_back(swept[i]);
        end
        wait_idle();
      end
      plain_settings();
      read_back(lines);
      write_ok(REG_CAP_CMD, 2);
      check_counters("random");
      case_end();
    endtask


    // DRAIN FAIRNESS
    // A sweep fills every slot, and every 400 cycles a host read goes to a line whose step
    // holds an upper slot. A ready line waits for at most one turn of the slots in the
    // drain, and its read and write for at most one more at the scheduler. At 4 cycles a
    // line and a round trip R of 22 cycles, a step takes at most 8 x TRACKED_LINES + 2R
    // from read request to write command, and the host read behind it at most R + 16 more.
    static task automatic run_fairness();
      logic [31:0] lines[$];
      int first = 'hFFE890;
      int slots = u_dram.tracked_lines;
      longint step_bound = 2 * 4 * slots + 2 * 22;
      longint read_bound = step_bound + 22 + 16;
      bit picked [logic [31:0]];
      bit err;

      case_begin("drain_fairness");
      program_layouts();
      u_dram.oldest_first = 1;
      /* verilator unroll_disable */
      for (int offset = first; offset < END_OFFSET; offset++)
        lines.push_back(line_addr(20, offset));
      preload_lines(lines);
      tag_worst = 0;
      read_worst = 0;
      reads_timed = 0;
      drain_watch = 1;
      start_sweep(20, 2, first, err);
      if (err)
        tb_fail("sweep of region 20 refused");
      fork
        wait_sweep_done(2000);
        /* verilator unroll_disable */
        for (int round = 0; round < 80 && board.sweep_active; round++) begin
          longint oldest = -1;
          int pick = -1;
          clocks(400);
          /* verilator unroll_disable */
          for (int t = slots / 2; t < slots; t++)
            if (tag_request[t] >= 0 && tag_line[t][31:24] == 8'd20 && !picked.exists(tag_line[t]) &&
                (oldest < 0 || tag_request[t] < oldest)) begin
              oldest = tag_request[t];
              pick = t;
            end
          if (pick >= 0) begin
            picked[tag_line[pick]] = 1;
            u_host.push_read(tag_line[pick]);
          end
        end
      join
      wait_idle();
      drain_watch = 0;
      $display("drain_fairness: %0d slots, worst step %0d cycles (line %h, bound %0d), worst of %0d host reads %0d cycles (line %h, bound %0d)",
               slots, tag_worst, tag_worst_line, step_bound, reads_timed, read_worst, read_worst_line, read_bound);
      if (reads_timed < 10)
        tb_fail($sformatf("only %0d host reads behind sweep steps were timed", reads_timed));
      if (tag_worst > step_bound)
        tb_fail($sformatf("a sweep step took %0d cycles from its read request to its write command, bound %0d",
                          tag_worst, step_bound));
      if (read_worst > read_bound)
        tb_fail($sformatf("a host read behind a sweep step took %0d cycles to beat 0, bound %0d", read_worst, read_bound));
      plain_settings();
      check_counters("drain fairness");
      case_end();
    endtask

    // READ-MODIFY-WRITE RATE
    // Partial writes, then one client update to each of their lines, then a sweep, each
    // timed by its DRAM write commands over the middle 80%.
    static task automatic rmw_stream_rate(string what, output real rate);
      wait_idle();
      drain_watch = 0;
      rate = steady_rate(write_times);
      $display("drain_rate: %s %0.2f cycles a line over %0d writes", what, rate, write_times.size());
      write_times.delete();
      if (rate > 4.0 || rate < 0.0)
        tb_fail($sformatf("%s at %0.2f cycles a line, the interface states 4", what, rate));
    endtask

    static task automatic run_drain_rate();
      logic [31:0] lines[$];
      logic [31:0] swept[$];
      real rate;
      bit err;

      case_begin("drain_rate");
      program_layouts();
      // the sweep run has already programmed descriptor 6 and keeps it in use
      if (board.descs[6] != layout[6])
        program_desc(6, layout[6]);
      u_dram.oldest_first = 1;
      u_dram.latency_min = 20;
      u_dram.latency_max = 20;
      /* verilator unroll_disable */
      for (int i = 0; i < 200; i++)
        lines.push_back(line_addr(1, 16'h4000 + 3 * i));
      /* verilator unroll_disable */
      for (int i = 0; i < 200; i++)
        swept.push_back(line_addr(2, END_OFFSET - 200 + i));
      preload_lines(lines);
      preload_lines(swept);

      write_times.delete();
      drain_watch = 1;
      foreach (lines[i])
        u_host.push_write(lines[i], board.random_line(), 64'h0F0F_0F0F_0F0F_0F0F, $urandom(), $urandom(), $urandom());
      rmw_stream_rate("partial writes", rate);

      drain_watch = 1;
      foreach (lines[i])
        push_update(i % 3, lines[i], $urandom());
      rmw_stream_rate("field merges", rate);

      drain_watch = 1;
      start_sweep(2, 6, END_OFFSET - 200, err);
      if (err)
        tb_fail("sweep of region 2 refused");
      wait_sweep_done();
      rmw_stream_rate("sweep steps", rate);

      plain_settings();
      read_back(lines);
      read_back(swept);
      check_counters("drain rate");
      case_end();
    endtask

    // SWEEP STATUS AND RESUME
    // SWEEP_STATUS read until done. Every read between the start and done shows busy
    // or done, never both and never neither.
    static int status_reads = 0;
    static int status_gaps = 0;

    static task automatic poll_sweep_status(string what, output logic [31:0] status, input int limit = 600);
      /* verilator unroll_disable */
      for (int tries = 0; tries < limit; tries++) begin
        read_ok(REG_SWEEP_STATUS, status);
        status_reads++;
        if (status[1:0] == 2'b00) begin
          status_gaps++;
          tb_fail($sformatf("%s: SWEEP_STATUS 0x%0h shows neither busy nor done", what, status));
        end
        if (status[1:0] == 2'b11)
          tb_fail($sformatf("%s: SWEEP_STATUS 0x%0h shows busy and done", what, status));
        if (status[1])
          return;
      end
      tb_fail($sformatf("%s: sweep never reported done", what));
    endtask

    static task automatic run_sweep_status();
      logic [31:0] lines[$];
      logic [31:0] clean[$];
      logic [31:0] value;
      logic [31:0] bad;
      bit err;

      program_layouts();

      // done waits for the last step's write, so that bit 2 is final when done is read
      case_begin("sweep_done_retired");
      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++) begin
        lines.push_back(line_addr(12, END_OFFSET - 16 + i));
        clean.push_back(line_addr(13, END_OFFSET - 16 + i));
      end
      preload_lines(lines);
      preload_lines(clean);
      bad = line_addr(12, END_OFFSET - 1);
      board.corrupt(bad, board.uncorrectable_pattern(bad));
      clear_irq(32'h7F);
      u_dram.hold_requests = 1;
      start_sweep(12, 1, END_OFFSET - 16, err);
      if (err)
        tb_fail("sweep of region 12 refused");
      /* verilator unroll_disable */
      for (int tries = 0; tries < 40; tries++) begin
        read_ok(REG_SWEEP_POINTER, value);
        if (value[24:0] == 25'(END_OFFSET))
          break;
      end
      if (value[24:0] != 25'(END_OFFSET))
        tb_fail("the sweep did not allocate its last step while the scheduler held its commands");
      board.sweep_pointer_seen(END_OFFSET, cycle);
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++)
        expect_reg(REG_SWEEP_STATUS, 32'h1, '1, "SWEEP_STATUS with every step allocated and none written");
      expect_reg(REG_IRQ_STATUS, 32'h0, 32'h4, "sweep_done before any step was written");

      // a second sweep is refused until the first one's steps have been written
      write_ok(REG_SWEEP_REGION, 13);
      write_ok(REG_SWEEP_DESC, 2);
      write_reg(REG_SWEEP_CMD, 1, err);
      if (!err)
        tb_fail("a sweep was accepted while the steps of the last one were held");
      u_dram.hold_requests = 0;
      poll_sweep_status("sweep of region 12", value);
      if (value != 32'h6)
        tb_fail($sformatf("SWEEP_STATUS 0x%0h at the first read with done, expected 0x6", value));
      expect_reg(REG_IRQ_STATUS, 32'h4, 32'h4, "sweep_done after the last step was written");
      board.sweep_active = 0;
      board.irq_expect[IRQ_SWEEP_DONE] = 1;
      wait_idle();
      if (board.stored_burst(bad) != ref_poison(board.descs[1].rcode))
        tb_fail("the uncorrectable line does not hold the poison burst");

      // the next sweep starts with bit 2 clear and keeps it
      start_sweep(13, 2, END_OFFSET - 16, err);
      if (err)
        tb_fail("sweep of region 13 refused");
      poll_sweep_status("sweep of region 13", value);
      if (value != 32'h2)
        tb_fail($sformatf("SWEEP_STATUS 0x%0h after a clean sweep that followed a poisoned one", value));
      board.sweep_active = 0;
      wait_idle();
      read_back(lines);
      read_back(clean);
      expect_read(bad, 2'd3, "poisoned line");
      check_counters("sweep done");
      case_end();

      // SWEEP_STATUS read back to back over many sweeps between two r = 4 layouts
      case_begin("sweep_status_close");
      lines.delete();
      clean.delete();
      status_reads = 0;
      status_gaps = 0;
      switch_region(20, 1);
      /* verilator unroll_disable */
      for (int i = 0; i < 48; i++)
        lines.push_back(line_addr(20, END_OFFSET - 48 + i));
      preload_lines(lines);
      write_ok(REG_SWEEP_REGION, 20);
      write_ok(REG_SWEEP_START, END_OFFSET - 48);

      /* verilator unroll_disable */
      for (int i = 0; i < 16; i++)
        clean.push_back(line_addr(21, END_OFFSET - 16 + i));
      preload_lines(clean);

      // Register reads are executed at cfg_clk steps of about 10.7 mclk cycles after the
      // start. Host reads of another region, a read latency of 20 to 40 cycles and a pause
      // of up to five cfg_clk cycles before the first read move the end of the sweep
      // against them, so that some read falls in the cycle at which busy falls.
      u_dram.latency_min = 20;
      u_dram.latency_max = 40;
      /* verilator unroll_disable */
      for (int round = 0; round < 256; round++) begin
        int desc = round % 2 == 0 ? 3 : 1;
        write_ok(REG_SWEEP_DESC, desc);
        board.sweep_begin(20, END_OFFSET - 48, board.region_desc[20], desc);
        write_reg(REG_SWEEP_CMD, 1, err);
        if (err)
          tb_fail($sformatf("sweep %0d of region 20 refused", round));
        repeat ($urandom_range(6))
          u_host.push_read(clean[$urandom_range(15)]);
        repeat ($urandom_range(5)) @(posedge cfg_clk);
        poll_sweep_status($sformatf("sweep %0d of region 20", round), value);
        board.sweep_active = 0;
        if (round % 32 == 31)
          wait_idle();
      end
      $display("sweep_status_close: %0d SWEEP_STATUS reads, %0d with neither busy nor done", status_reads, status_gaps);
      plain_settings();
      wait_idle();
      write_ok(REG_REGION_SEL, 20);
      expect_reg(REG_REGION_DESC, 1, '1, "region 20 after the last sweep");
      read_back(lines);
      read_back(clean);
      board.irq_expect[IRQ_SWEEP_DONE] = 1;
      check_counters("sweep status");
      case_end();
    endtask

    // mrst_n that keeps the scheduler contract and loads nothing again, since the lines
    // of an interrupted sweep are what the restore works on.
    static task automatic sweep_reset(int length);
      logic [31:0] undefined[$];
      #(period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      mrst_n = 0;
      drop_pending_requests();
      clocks(5);
      board.reset_flush(undefined);
      u_host.flush_responses();
      clocks(length - 5);
      /* verilator unroll_disable */
      for (int waited = 0; u_dram.reads_in_flight != 0 && waited < 200; waited++)
        @(posedge mclk);
      #(period_ns * (real'($urandom_range(90)) + 0.5) / 100.0);
      mrst_n = 1;
      release_cycle = cycle;
      ready_seen_after_release = 0;
    endtask

    // cfg_rst_n for exactly its minimum length, falling just after a cfg_clk edge. With
    // after > 0 it falls at the first cfg_clk edge after that many mclk cycles, otherwise at once.
    static task automatic cfg_min_pulse(int after);
      if (after > 0) begin
        clocks(after);
        @(posedge cfg_clk);
      end
      #0.1;
      cfg_rst_n = 0;
      u_regs.abandon();
      repeat (CFG_RST_MIN) @(posedge cfg_clk);
      #0.1;
      cfg_rst_n = 1;
    endtask

    // A sweep from r = 8 to r = 4 cut off by mrst_n, then the register map's restore.
    // In the second round cfg_rst_n falls 10 cycles into mrst_n, and in the third with it,
    // each for its minimum length. Neither overlap reaches 43 cycles, so the record is kept.
    // Both resets held together for 48 cycles at the end clear it.
    static task automatic run_sweep_reset();
      ref_desc_t wide = make_desc(2, 0, 16, 16, 16, 32, 32);
      int regions [3] = '{30, 31, 32};

      case_begin("sweep_reset");

      // The resets case cuts off a sweep on purpose, and whether one of its random resets
      // later clears the record depends on the draws. A record still interrupted refuses the
      // sweeps below, so both resets are first held together as at power-up.
      begin
        logic [31:0] left;
        read_ok(REG_SWEEP_RECORD, left);
        if (left[16]) begin
          fork
            mclk_reset(MRST_MIN_CYCLES);
            begin
              cfg_rst_n = 0;
              u_regs.abandon();
              clocks(MRST_MIN_CYCLES + 2);
              cfg_rst_n = 1;
            end
          join
          wait_init();
          expect_reg(REG_SWEEP_RECORD, 32'h0, '1, "SWEEP_RECORD after both resets together, before the case");
        end
      end

      foreach (regions[k]) begin
        int region = regions[k];
        logic [31:0] lines[$];
        ref_line_t data [logic [31:0]];
        logic [31:0] value;
        logic [31:0] record;
        logic [31:0] low;
        logic [63:0] retired;
        int delay = 450 + $urandom_range(300);
        int stepped = 0;
        int lost = 0;
        int failed = 0;
        bit err;

        // descriptor 1 is in use from the second round, by the region restored before
        if (k == 0)
          program_desc(1, wide);
        /* verilator unroll_disable */
        for (int i = 0; i < 240; i++) begin
          logic [31:0] addr = line_addr(region, END_OFFSET - 240 + i);
          lines.push_back(addr);
          data[addr] = board.random_line();
          board.preload(addr, data[addr], $urandom(), $urandom(), $urandom());
        end
        u_dram.ready_percent = 60;
        u_dram.latency_min = 20;
        u_dram.latency_max = 40;
        start_sweep(region, 1, END_OFFSET - 240, err);
        if (err)
          tb_fail($sformatf("sweep of region %0d refused", region));
        clocks(delay);
        if (k == 0) begin
          sweep_reset(MRST_MIN_CYCLES);
        end else begin
          if (k == 2)
            @(posedge cfg_clk);
          fork
            sweep_reset(MRST_MIN_CYCLES);
            cfg_min_pulse(k == 1 ? 10 : 0);
          join
        end
        wait_init();

        // restore: the record names the region and both descriptors
        read_ok(REG_SWEEP_RECORD, record);
        if (record[16] != 1'b1 || record[7:0] != 8'(region) || record[10:8] != 3'd0 || record[14:12] != 3'd1)
          tb_fail($sformatf("SWEEP_RECORD 0x%0h after mrst_n in a sweep of region %0d from 0 to 1", record, region));
        read_ok(REG_SWEEP_LOW, low);
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
          read_ok(REG_SWEEP_RETIRED + 12'(4 * n), value);
          retired[16*n +: 16] = value[15:0];
        end
        program_desc(1, wide);
        write_ok(REG_SWEEP_START, 0);
        write_reg(REG_SWEEP_CMD, 1, err);
        if (!err)
          tb_fail("a sweep with re-encoding was accepted while another one is interrupted");
        switch_region(region, 0);

        // the resume steps every line from L that has not retired
        board.sweep_active = 1;
        board.sweep_region = region;
        board.sweep_start = int'(low);
        board.sweep_old = 0;
        board.sweep_new = 1;
        board.sweep_ops.delete();
        foreach (lines[i]) begin
          int offset = int'(lines[i][23:0]);
          if (offset >= int'(low) && !(offset - int'(low) < 64 && retired[offset % 64])) begin
            tb_op op = board.new_op(SRC_SWEEP, lines[i]);
            op.old_desc = 0;
            op.new_desc = 1;
            board.sweep_ops.push_back(op);
            board.add_op(op);
            stepped++;
          end
        end
        board.region_desc[region] = 1;
        sweep_region_now = region;
        sweep_desc_now = 1;
        sweep_start_now = int'(low);
        write_reg(REG_SWEEP_CMD, 2, err);
        if (err)
          tb_fail("resume refused");
        wait_sweep_done();
        expect_reg(REG_SWEEP_STATUS, 32'h2, '1, "SWEEP_STATUS after the resume");
        expect_reg(REG_SWEEP_RECORD, 32'h0, 32'h1_0000, "SWEEP_RECORD interrupted bit after the resume");
        wait_idle();

        // every line holds its data under r = 4, with the fields that r = 8 lacked at 0
        foreach (lines[i]) begin
          ref_burst_t want = ref_encode(data[lines[i]], ref_fields_put('0, wide, 0, 0, 0), wide.rcode);
          if (board.stored_burst(lines[i]) != want)
            lost++;
        end
        read_back(lines);
        foreach (lines[i])
          if (board.last_read.exists(lines[i]) && board.last_read[lines[i]].status == 2'd3)
            failed++;
        $display("sweep_reset: region %0d, mrst_n %0d cycles after the start, L 0x%0h, %0d of 240 lines stepped by the resume, %0d lines lost, %0d reads with status 3",
                 region, delay, low, stepped, lost, failed);
        if (lost != 0 || failed != 0)
          tb_fail($sformatf("region %0d: %0d lines not in the new layout and %0d reads with status 3 after the restore",
                            region, lost, failed));
        plain_settings();
      end
      check_counters("sweep reset");

      // both resets held together for the minimum length of mrst_n, as at power-up
      fork
        sweep_reset(MRST_MIN_CYCLES);
        begin
          cfg_rst_n = 0;
          u_regs.abandon();
          clocks(MRST_MIN_CYCLES + 2);
          cfg_rst_n = 1;
        end
      join
      wait_init();
      expect_reg(REG_SWEEP_RECORD, 32'h0, '1, "SWEEP_RECORD after both resets together");
      expect_reg(REG_SWEEP_LOW, 32'h0, '1, "SWEEP_LOW after both resets together");
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++)
        expect_reg(REG_SWEEP_RETIRED + 12'(4 * n), 32'h0, '1, "SWEEP_RETIRED after both resets together");
      plain_settings();
      case_end();
    endtask

    // RETRY READ STOP
    // One line of a read stream fails its first attempt. From E5 of that attempt no new read
    // may be offered until 64 cycles have passed without a read command, and the line is
    // read again only after that.
    static task automatic retry_stop_stream(string what, int base, bit incomplete);
      logic [31:0] lines[$];
      logic [31:0] bad;
      int first = -1;
      int second = -1;
      int early = 0;
      longint e0 = -1;
      longint quiet_from;
      bit moved;

      /* verilator unroll_disable */
      for (int i = 0; i < 40; i++)
        lines.push_back(line_addr(0, base + i));
      preload_lines(lines);
      bad = lines[12];
      if (incomplete)
        u_dram.add_fault(bad, FAULT_DROP_SECOND, 0);
      else
        u_dram.add_flip(bad, board.uncorrectable_pattern(bad));

      retry_offers.delete();
      retry_transfers.delete();
      retry_lines.delete();
      retry_commands.delete();
      retry_offer_start = -1;
      retry_watch = 1;
      foreach (lines[i])
        u_host.push_read(lines[i]);
      wait_idle();
      retry_watch = 0;
      expect_read(bad, 2'd0, what);

      foreach (retry_lines[i])
        if (retry_lines[i] == bad) begin
          if (first < 0)
            first = i;
          else if (second < 0)
            second = i;
        end
      foreach (board.read_req_time[k])
        if (first >= 0 && board.read_req_time[k] == retry_transfers[first])
          e0 = board.read_req_e0[k];
      if (first < 0 || second < 0 || e0 < 0) begin
        tb_fail($sformatf("%s: line %h requested %0d times, first E0 %0d", what, bad, second >= 0 ? 2 : first >= 0 ? 1 : 0,
                          e0));
        return;
      end

      // first cycle after E0 that follows 64 cycles without a read command
      quiet_from = e0 + 1;
      do begin
        moved = 0;
        foreach (retry_commands[i])
          if (retry_commands[i] < quiet_from && retry_commands[i] >= quiet_from - 64) begin
            quiet_from = retry_commands[i] + 65;
            moved = 1;
          end
      end while (moved);

      foreach (retry_offers[i])
        if (retry_offers[i] > e0 + 6 && retry_offers[i] < quiet_from)
          early++;
      $display("retry_stop: %s, E0 at %0d, read commands quiet from E0+%0d, line read again from E0+%0d, %0d reads offered in between",
               what, e0, quiet_from - e0, retry_offers[second] - e0, early);
      if (retry_offers[second] < quiet_from)
        tb_fail($sformatf("%s: line %h read again %0d cycles before 64 cycles without a read command had passed", what,
                          bad, quiet_from - retry_offers[second]));
      if (early != 0)
        tb_fail($sformatf("%s: %0d read requests offered between E5 and the end of the retry wait", what, early));
    endtask

    static task automatic run_retry_stop();
      case_begin("retry_stop");
      plain_settings();
      retry_stop_stream("uncorrectable first attempt", 16'h6100, 0);
      retry_stop_stream("incomplete first burst", 16'h6200, 1);
      check_counters("retry stop");
      case_end();
    endtask

  endclass

  // RUN SELECTION
  task automatic run_test(string test, int seed);
    case (test)
      "workload":   bench::run_workload();
      "ordering":   bench::run_ordering();
      "sweep":      bench::run_sweep();
      "marked":     bench::run_marked();
      "errors":     bench::run_errors();
      "dfi":        bench::run_dfi();
      "commands":   bench::run_commands();
      "collisions": bench::run_collisions();
      "registers":  bench::run_registers();
      "resets":     bench::run_resets();
      "clients":    bench::run_clients();
      "random":     bench::run_random(seed);
      "rmw":        bench::run_rmw();
      "write_rate": bench::run_write_rate();
      "bridge":     bench::run_bridge();
      "fairness":   bench::run_fairness();
      "drain_rate": bench::run_drain_rate();
      "sweep_status": bench::run_sweep_status();
      "sweep_reset": bench::run_sweep_reset();
      "retry_stop": bench::run_retry_stop();
      default:      tb_fail($sformatf("unknown +test=%s", test));
    endcase
  endtask

  // Several tests can share one run, given as +test=NAME,NAME.
  initial begin
    automatic string tests = "workload";
    automatic string name = "";
    automatic int seed = 1;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    bench::plain_settings();
    bench::power_up();
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        run_test(name, seed);
        name = "";
      end else begin
        name = {name, string'(tests[i])};
      end
    end
    finish_bench();
  end

endmodule
