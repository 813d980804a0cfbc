`timescale 1ns/1ps

module mdp_xprop_tb;

  // CLOCKS AND RESETS
  reg          mclk = 0;
  reg          cfg_clk = 0;
  reg          mrst_n = 0;
  reg          cfg_rst_n = 0;

  always #0.4685 mclk = ~mclk;

  initial begin
    #3.3;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // INPUTS
  reg  [319:0] dfi_rddata = 0;
  reg          dfi_rddata_valid = 0;
  reg          host_wreq_valid = 0;
  reg  [31:0]  host_wreq_addr = 0;
  reg  [7:0]   host_wreq_id = 0;
  reg          host_wreq_last = 0;
  reg  [255:0] host_wreq_data = 0;
  reg  [31:0]  host_wreq_strb = 0;
  reg  [15:0]  host_wreq_tag = 0;
  reg  [15:0]  host_wreq_key = 0;
  reg  [31:0]  host_wreq_dir = 0;
  reg          host_wrsp_ready = 1;
  reg          host_rreq_valid = 0;
  reg  [31:0]  host_rreq_addr = 0;
  reg  [7:0]   host_rreq_id = 0;
  reg          host_rrsp_ready = 1;
  reg          clt_tag_valid = 0;
  reg  [31:0]  clt_tag_addr = 0;
  reg  [15:0]  clt_tag_value = 0;
  reg          clt_key_valid = 0;
  reg  [31:0]  clt_key_addr = 0;
  reg  [15:0]  clt_key_value = 0;
  reg          clt_dir_valid = 0;
  reg  [31:0]  clt_dir_addr = 0;
  reg  [31:0]  clt_dir_value = 0;
  reg          sch_req_ready = 1;
  reg          sch_cmd_valid = 0;
  reg          sch_cmd_write = 0;
  reg  [5:0]   sch_cmd_tag = 0;
  reg          reg_req = 0;
  reg          reg_write = 0;
  reg  [11:0]  reg_addr = 0;
  reg  [31:0]  reg_wdata = 0;
  reg          scan_en = 0;
  reg          test_mode = 0;
  reg  [15:0]  scan_in = 0;

  // OUTPUTS
  wire [15:0]  scan_out;
  wire [319:0] dfi_wrdata;
  wire         dfi_wrdata_en;
  wire         host_wreq_ready;
  wire         host_wrsp_valid;
  wire [7:0]   host_wrsp_id;
  wire         host_wrsp_err;
  wire         host_rreq_ready;
  wire         host_rrsp_valid;
  wire [7:0]   host_rrsp_id;
  wire [31:0]  host_rrsp_addr;
  wire         host_rrsp_last;
  wire [255:0] host_rrsp_data;
  wire [15:0]  host_rrsp_tag;
  wire [15:0]  host_rrsp_key;
  wire [31:0]  host_rrsp_dir;
  wire [1:0]   host_rrsp_status;
  wire         clt_tag_ready;
  wire         clt_tag_done;
  wire         clt_key_ready;
  wire         clt_key_done;
  wire         clt_dir_ready;
  wire         clt_dir_done;
  wire         sch_req_valid;
  wire         sch_req_write;
  wire [31:0]  sch_req_addr;
  wire [5:0]   sch_req_tag;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_err;
  wire         reg_irq;

  mdp dut (
    .mclk (mclk), .mrst_n (mrst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
    .dfi_rddata (dfi_rddata), .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_wrdata (dfi_wrdata), .dfi_wrdata_en (dfi_wrdata_en),
    .host_wreq_valid (host_wreq_valid), .host_wreq_ready (host_wreq_ready), .host_wreq_addr (host_wreq_addr),
    .host_wreq_id (host_wreq_id), .host_wreq_last (host_wreq_last), .host_wreq_data (host_wreq_data),
    .host_wreq_strb (host_wreq_strb), .host_wreq_tag (host_wreq_tag), .host_wreq_key (host_wreq_key),
    .host_wreq_dir (host_wreq_dir), .host_wrsp_valid (host_wrsp_valid), .host_wrsp_ready (host_wrsp_ready),
    .host_wrsp_id (host_wrsp_id), .host_wrsp_err (host_wrsp_err),
    .host_rreq_valid (host_rreq_valid), .host_rreq_ready (host_rreq_ready), .host_rreq_addr (host_rreq_addr),
    .host_rreq_id (host_rreq_id), .host_rrsp_valid (host_rrsp_valid), .host_rrsp_ready (host_rrsp_ready),
    .host_rrsp_id (host_rrsp_id), .host_rrsp_addr (host_rrsp_addr), .host_rrsp_last (host_rrsp_last),
    .host_rrsp_data (host_rrsp_data), .host_rrsp_tag (host_rrsp_tag), .host_rrsp_key (host_rrsp_key),
    .host_rrsp_dir (host_rrsp_dir), .host_rrsp_status (host_rrsp_status),
    .clt_tag_valid (clt_tag_valid), .clt_tag_ready (clt_tag_ready), .clt_tag_addr (clt_tag_addr),
    .clt_tag_value (clt_tag_value), .clt_tag_done (clt_tag_done),
    .clt_key_valid (clt_key_valid), .clt_key_ready (clt_key_ready), .clt_key_addr (clt_key_addr),
    .clt_key_value (clt_key_value), .clt_key_done (clt_key_done),
    .clt_dir_valid (clt_dir_valid), .clt_dir_ready (clt_dir_ready), .clt_dir_addr (clt_dir_addr),
    .clt_dir_value (clt_dir_value), .clt_dir_done (clt_dir_done),
    .sch_req_valid (sch_req_valid), .sch_req_ready (sch_req_ready), .sch_req_write (sch_req_write),
    .sch_req_addr (sch_req_addr), .sch_req_tag (sch_req_tag),
    .sch_cmd_valid (sch_cmd_valid), .sch_cmd_write (sch_cmd_write), .sch_cmd_tag (sch_cmd_tag),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_err (reg_err), .reg_irq (reg_irq)
  );

  // CONTROL OUTPUTS
  localparam integer MCLK_OUTPUTS = 12;
  localparam integer CFG_OUTPUTS = 4;

  wire [MCLK_OUTPUTS-1:0] mclk_controls = {dfi_wrdata_en, host_wreq_ready, host_wrsp_valid, host_wrsp_err,
                                           host_rreq_ready, host_rrsp_valid, clt_tag_ready, clt_tag_done,
                                           clt_key_ready, clt_key_done, clt_dir_ready, clt_dir_done};
  wire                    sch_control = sch_req_valid;
  wire [CFG_OUTPUTS-1:0]  cfg_controls = {reg_ack, reg_err, reg_irq, 1'b0};

  reg  [8*16-1:0] mclk_names [0:MCLK_OUTPUTS];
  initial begin
    mclk_names[11] = "dfi_wrdata_en";
    mclk_names[10] = "host_wreq_ready";
    mclk_names[9]  = "host_wrsp_valid";
    mclk_names[8]  = "host_wrsp_err";
    mclk_names[7]  = "host_rreq_ready";
    mclk_names[6]  = "host_rrsp_valid";
    mclk_names[5]  = "clt_tag_ready";
    mclk_names[4]  = "clt_tag_done";
    mclk_names[3]  = "clt_key_ready";
    mclk_names[2]  = "clt_key_done";
    mclk_names[1]  = "clt_dir_ready";
    mclk_names[0]  = "clt_dir_done";
  end

  // Each phase is one group of checks: a signal passes a phase when it is
  // never X or Z in it.
  integer phase = 0;
  integer mclk_edges_in_reset = 0;
  integer cfg_edges_in_reset = 0;
  reg [MCLK_OUTPUTS-1:0] mclk_bad [0:2];
  reg                    sch_bad [0:2];
  reg [2:0]              cfg_bad [0:2];
  reg [15:0]             scan_bad [0:2];
  integer i;
  integer p;

  initial
    for (p = 0; p < 3; p = p + 1) begin
      mclk_bad[p] = 0;
      sch_bad[p] = 0;
      cfg_bad[p] = 0;
      scan_bad[p] = 0;
    end

  always @(posedge mclk)
    mclk_edges_in_reset <= mrst_n ? mclk_edges_in_reset : mclk_edges_in_reset + 1;

  always @(posedge cfg_clk)
    cfg_edges_in_reset <= cfg_rst_n ? cfg_edges_in_reset : cfg_edges_in_reset + 1;

  // the internal mclk reset holds from the 4th edge, the cfg_clk one from the 3rd
  always @(negedge mclk)
    if (mclk_edges_in_reset >= 4) begin
      for (i = 0; i < MCLK_OUTPUTS; i = i + 1)
        if (mclk_controls[i] === 1'bx || mclk_controls[i] === 1'bz)
          mclk_bad[phase][i] = 1;
      if (sch_control === 1'bx || sch_control === 1'bz)
        sch_bad[phase] = 1;
      for (i = 0; i < 16; i = i + 1)
        if (scan_out[i] === 1'bx || scan_out[i] === 1'bz)
          scan_bad[phase][i] = 1;
    end

  always @(negedge cfg_clk)
    if (cfg_edges_in_reset >= 3)
      for (i = 1; i < CFG_OUTPUTS; i = i + 1)
        if (cfg_controls[i] === 1'bx || cfg_controls[i] === 1'bz)
          cfg_bad[phase][i-1] = 1;

  // ACTIVITY
  // The checks mean something only if the traffic reached the ports.
  integer seen_rrsp = 0;
  integer seen_wrsp = 0;
  integer seen_wrdata = 0;
  integer seen_done = 0;
  integer seen_ack = 0;

  always @(posedge mclk) begin
    if (host_rrsp_valid === 1'b1)
      seen_rrsp = seen_rrsp + 1;
    if (host_wrsp_valid === 1'b1)
      seen_wrsp = seen_wrsp + 1;
    if (dfi_wrdata_en === 1'b1)
      seen_wrdata = seen_wrdata + 1;
    if (clt_tag_done === 1'b1)
      seen_done = seen_done + 1;
  end

  always @(posedge cfg_clk)
    if (reg_ack === 1'b1)
      seen_ack = seen_ack + 1;

  // SCHEDULER AND PHY
  // Every request is commanded in the next cycle; read data returns 12 cycles
  // after the command, all zeros, which is a clean line under any layout.
  reg [5:0]  pending_tag;
  reg        pending;
  reg        pending_write;
  integer    read_due = -1;
  integer    mclk_count = 0;

  always @(posedge mclk) begin
    mclk_count <= mclk_count + 1;
    sch_cmd_valid <= 0;
    dfi_rddata_valid <= 0;
    if (sch_req_valid === 1'b1 && sch_req_ready) begin
      sch_cmd_valid <= 1;
      sch_cmd_write <= sch_req_write;
      sch_cmd_tag <= sch_req_tag;
      if (sch_req_write === 1'b0)
        read_due <= mclk_count + 13;
    end
    if (mclk_count == read_due || mclk_count == read_due + 1)
      dfi_rddata_valid <= 1;
  end

  // REGISTER PORT
  task reg_access;
    input        write;
    input [11:0] addr;
    input [31:0] data;
    integer      waited;
    begin
      @(posedge cfg_clk);
      reg_req <= 1;
      reg_write <= write;
      reg_addr <= addr;
      reg_wdata <= data;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 400) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
      reg_req <= 0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 400) begin
        @(posedge cfg_clk);
        waited = waited + 1;
      end
    end
  endtask

  // Wait for a port's ready, at most 400 cycles.
  task wait_ready;
    input integer which;
    integer waited;
    begin
      waited = 0;
      @(posedge mclk);
      while (waited < 400 && !((which == 0 && host_rreq_ready === 1'b1) || (which == 1 && host_wreq_ready === 1'b1) ||
                               (which == 2 && clt_tag_ready === 1'b1))) begin
        @(posedge mclk);
        waited = waited + 1;
      end
    end
  endtask

  task wait_mclk;
    input integer count;
    begin
      repeat (count) @(posedge mclk);
    end
  endtask

  // SEQUENCE
  integer passed = 0;
  integer failed = 0;
  integer waited;

  task report_phase;
    input integer which;
    input [8*8-1:0] name;
    begin
      for (i = 0; i < MCLK_OUTPUTS; i = i + 1)
        if (mclk_bad[which][i]) begin
          $display("FAIL %0s: %0s is X or Z", name, mclk_names[i]);
          failed = failed + 1;
        end else
          passed = passed + 1;
      if (sch_bad[which]) begin
        $display("FAIL %0s: sch_req_valid is X or Z", name);
        failed = failed + 1;
      end else
        passed = passed + 1;
      for (i = 0; i < 3; i = i + 1)
        if (cfg_bad[which][i]) begin
          $display("FAIL %0s: %0s is X or Z", name, i == 2 ? "reg_ack" : i == 1 ? "reg_err" : "reg_irq");
          failed = failed + 1;
        end else
          passed = passed + 1;
      if (scan_bad[which] != 0) begin
        $display("FAIL %0s: scan_out bits %b are X or Z", name, scan_bad[which]);
        failed = failed + 1;
      end else
        passed = passed + 1;
    end
  endtask

  initial begin
    // in reset, from an unknown start
    wait_mclk(60);
    cfg_rst_n = 1;
    #0.3;
    mrst_n = 1;
    phase = 1;

    // initialization, then a register read and write
    waited = 0;
    while (host_rreq_ready !== 1'b1 && waited < 400) begin
      wait_mclk(1);
      waited = waited + 1;
    end
    reg_access(0, 12'h000, 0);
    reg_access(1, 12'h010, 32'h7F);
    reg_access(0, 12'h008, 0);
    phase = 2;

    if ($test$plusargs("force_x"))
      force host_rreq_ready = 1'bx;

    // a host read, a full write, a partial write and a client update
    @(posedge mclk);
    host_rreq_valid <= 1;
    host_rreq_addr <= 32'h0100_0040;
    host_rreq_id <= 8'h11;
    wait_ready(0);
    host_rreq_valid <= 0;
    host_wreq_valid <= 1;
    host_wreq_addr <= 32'h0100_0080;
    host_wreq_strb <= 32'hFFFF_FFFF;
    host_wreq_last <= 0;
    wait_ready(1);
    host_wreq_last <= 1;
    wait_ready(1);
    host_wreq_valid <= 0;
    wait_mclk(60);
    host_wreq_valid <= 1;
    host_wreq_addr <= 32'h0100_00C0;
    host_wreq_strb <= 32'h0000_00FF;
    host_wreq_last <= 0;
    wait_ready(1);
    host_wreq_last <= 1;
    wait_ready(1);
    host_wreq_valid <= 0;
    wait_mclk(60);
    clt_tag_valid <= 1;
    clt_tag_addr <= 32'h0100_0100;
    clt_tag_value <= 16'h5A5A;
    wait_ready(2);
    clt_tag_valid <= 0;
    wait_mclk(200);
    reg_access(0, 12'h0A0, 0);

    report_phase(0, "reset");
    report_phase(1, "init");
    report_phase(2, "traffic");
    if (seen_rrsp == 0 || seen_wrsp == 0 || seen_wrdata == 0 || seen_done == 0 || seen_ack == 0) begin
      $display("FAIL traffic: no read response, write response, write data, done pulse or acknowledge seen (%0d %0d %0d %0d %0d)",
               seen_rrsp, seen_wrsp, seen_wrdata, seen_done, seen_ack);
      failed = failed + 1;
    end else
      passed = passed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish_and_return(failed != 0);
  end

endmodule
