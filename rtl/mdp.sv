// Davenport-MDP: ECC and metadata data path of one DDR5 sub-channel.
module mdp
  import mdp_pkg::*;
#(
  parameter int TRACKED_LINES = 32
) (
  // CLOCKS, RESETS AND TEST
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // DFI
  input  logic [319:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  output logic [319:0] dfi_wrdata,
  output logic         dfi_wrdata_en,

  // HOST WRITE
  input  logic         host_wreq_valid,
  output logic         host_wreq_ready,
  input  logic [31:0]  host_wreq_addr,
  input  logic [7:0]   host_wreq_id,
  input  logic         host_wreq_last,
  input  logic [255:0] host_wreq_data,
  input  logic [31:0]  host_wreq_strb,
  input  logic [15:0]  host_wreq_tag,
  input  logic [15:0]  host_wreq_key,
  input  logic [31:0]  host_wreq_dir,
  output logic         host_wrsp_valid,
  input  logic         host_wrsp_ready,
  output logic [7:0]   host_wrsp_id,
  output logic         host_wrsp_err,

  // HOST READ
  input  logic         host_rreq_valid,
  output logic         host_rreq_ready,
  input  logic [31:0]  host_rreq_addr,
  input  logic [7:0]   host_rreq_id,
  output logic         host_rrsp_valid,
  input  logic         host_rrsp_ready,
  output logic [7:0]   host_rrsp_id,
  output logic [31:0]  host_rrsp_addr,
  output logic         host_rrsp_last,
  output logic [255:0] host_rrsp_data,
  output logic [15:0]  host_rrsp_tag,
  output logic [15:0]  host_rrsp_key,
  output logic [31:0]  host_rrsp_dir,
  output logic [1:0]   host_rrsp_status,

  // CLIENTS
  input  logic         clt_tag_valid,
  output logic         clt_tag_ready,
  input  logic [31:0]  clt_tag_addr,
  input  logic [15:0]  clt_tag_value,
  output logic         clt_tag_done,
  input  logic         clt_key_valid,
  output logic         clt_key_ready,
  input  logic [31:0]  clt_key_addr,
  input  logic [15:0]  clt_key_value,
  output logic         clt_key_done,
  input  logic         clt_dir_valid,
  output logic         clt_dir_ready,
  input  logic [31:0]  clt_dir_addr,
  input  logic [31:0]  clt_dir_value,
  output logic         clt_dir_done,

  // SCHEDULER
  output logic         sch_req_valid,
  input  logic         sch_req_ready,
  output logic         sch_req_write,
  output logic [31:0]  sch_req_addr,
  output logic [5:0]   sch_req_tag,
  input  logic         sch_cmd_valid,
  input  logic         sch_cmd_write,
  input  logic [5:0]   sch_cmd_tag,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         reg_irq
);

  localparam int N = TRACKED_LINES;

  // Beats are counted inside the block, so host_wreq_last carries no information here.
  logic unused_last;

  assign unused_last = host_wreq_last;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  // One distribution register follows the synchronizer, so the reset takes hold at the
  // fourth mclk edge after mrst_n falls.
  logic mrst_sync_n;
  logic rst_n;
  logic cfg_rst_sync_n;

  mdp_reset_sync u_mclk_reset (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .test_mode (test_mode),
    .rst_n_out (mrst_sync_n)
  );

  always_ff @(posedge mclk) begin
    rst_n <= mrst_sync_n;
  end

  mdp_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // The sweep record survives either reset alone, so that a sweep cut off by mrst_n can be
  // resumed. It is cleared only once both synchronized resets have been low at 45 edges in a
  // row. Both synchronizers have two stages and are compared in one register, so an overlap of
  // the raw resets shorter than 43 cycles keeps the record and one of 46 cycles or more, as at
  // power-up, clears it. The register keeps the reset pins, which reach the compare directly
  // under test_mode, off the thermometer's 45 flops.
  localparam int RECORD_CLEAR_EDGES = 45;

  logic                          cfg_rst_mclk_n;
  logic                          both_reset_low;  // both synchronized resets low, a cycle late
  logic [RECORD_CLEAR_EDGES-1:0] both_reset_run;  // thermometer of edges with both resets low
  logic                          record_rst_n;

  mdp_reset_sync u_record_reset (
    .clk       (mclk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_mclk_n)
  );

  always_ff @(posedge mclk) begin
    both_reset_low <= !mrst_sync_n && !cfg_rst_mclk_n;
  end

  // A shift register rather than a count, so that it is known after 45 edges from any state.
  always_ff @(posedge mclk) begin
    if (!both_reset_low)
      both_reset_run <= '0;
    else
      both_reset_run <= {both_reset_run[RECORD_CLEAR_EDGES-2:0], 1'b1};
  end

  assign record_rst_n = !both_reset_run[RECORD_CLEAR_EDGES-1];

  // REGION TABLE INITIALIZATION
  logic       active;                 // initialized; every port may work
  logic       initializing;
  logic [7:0] init_region;

  always_ff @(posedge mclk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_region <= '0;
      active <= 1'b0;
    end else if (initializing) begin
      init_region <= init_region + 8'd1;
      if (init_region == 8'hFF) begin
        initializing <= 1'b0;
        active <= 1'b1;
      end
    end
  end

  // SCHEDULER COMMAND REGISTER
  logic       command_valid;
  logic       command_write;
  logic [5:0] command_tag;
  logic       w1;
  logic       read_command;

  // A command counts only for a tag whose request of that direction was transferred and
  // has had no command since. Any other command is ignored, so that a stray one cannot
  // start a DFI transfer or retire a slot.
  logic [63:0] read_awaited;
  logic [63:0] write_awaited;
  logic        command_expected;

  assign command_expected = sch_cmd_write ? write_awaited[sch_cmd_tag] : read_awaited[sch_cmd_tag];

  always_ff @(posedge mclk) begin
    if (!rst_n) begin
      read_awaited <= '0;
      write_awaited <= '0;
    end else begin
      if (sch_cmd_valid && command_expected && !sch_cmd_write)
        read_awaited[sch_cmd_tag] <= 1'b0;
      if (sch_cmd_valid && command_expected && sch_cmd_write)
        write_awaited[sch_cmd_tag] <= 1'b0;
      if (sch_req_valid && sch_req_ready && !sch_req_write)
        read_awaited[sch_req_tag] <= 1'b1;
      if (sch_req_valid && sch_req_ready && sch_req_write)
        write_awaited[sch_req_tag] <= 1'b1;
    end
  end

  always_ff @(posedge mclk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= sch_cmd_valid && command_expected && active;
    end
    command_write <= sch_cmd_write;
    command_tag <= sch_cmd_tag;
  end

  assign w1 = command_valid && command_write;
  assign read_command = command_valid && !command_write;

  // DECLARATIONS SHARED BETWEEN UNITS
  desc_t [7:0]     descriptors;
  logic            mark_valid;
  logic [3:0]      mark_device;
  logic [N-1:0]    retried;
  logic [N-1:0]    retire;
  logic [N-1:0]    retire_offer;
  logic [N-1:0]    retry;
  logic [N-1:0]    write_ready;
  logic [N-1:0]    drain_offer;
  logic            drain_take;
  logic            lines_none;
  logic [5:0]      reserved_slot;
  logic            read_hold;
  logic            sent;
  logic [5:0]      sent_slot;

  // tracker
  logic            hr_valid;
  logic            hr_ready;
  logic [31:0]     hr_addr;
  logic [7:0]      hr_id;
  logic            hw_slot_valid;
  logic [5:0]      hw_slot;
  logic            hw_take;
  logic            hw_valid;
  logic            hw_ready;
  logic [31:0]     hw_addr;
  logic [5:0]      hw_held_slot;
  logic            hw_full;
  logic            mg_valid;
  logic            mg_ready;
  logic [31:0]     mg_addr;
  logic [1:0]      mg_field;
  logic [31:0]     mg_value;
  logic            sw_valid;
  logic            sw_ready;
  logic            window_active;
  logic [7:0]      window_region;
  logic [24:0]     window_pointer;
  logic [2:0]      window_old_desc;
  logic [2:0]      window_new_desc;
  logic            lookup_valid;
  logic [7:0]      lookup_region;
  logic            lookup_grant;
  logic [7:0][2:0] desc_fields;
  logic            alloc_ready;
  logic            alloc_valid;
  logic [1:0]      alloc_source;
  logic [5:0]      alloc_slot;
  logic [2:0]      alloc_desc;
  logic            fold_valid;
  logic [5:0]      fold_slot;
  logic            tracker_field_drop;
  logic            issue_valid;
  logic            issue_ready;
  logic            issue_write;
  logic [31:0]     issue_addr;
  logic [5:0]      issue_slot;
  logic [2:0]      command_desc;
  logic [1:0]      command_source;
  logic [7:0]      tracker_in_use;

  // region table
  logic            table_ce;
  logic            table_we;
  logic [7:0]      table_addr;
  logic [31:0]     table_wdata;
  logic [31:0]     table_rdata;
  logic            sweeper_table_valid;
  logic            sweeper_table_write;
  logic [7:0]      sweeper_table_region;
  logic [2:0]      sweeper_table_wdesc;
  logic            sweeper_table_grant;
  logic            regs_table_valid;
  logic [7:0]      regs_table_region;
  logic            regs_table_grant;

  // write buffer
  logic            wbuf_half0_ce;
  logic            wbuf_half0_we;
  logic [5:0]      wbuf_half0_addr;
  logic [255:0]    wbuf_half0_wdata;
  logic [255:0]    wbuf_half0_rdata;
  logic            wbuf_half1_ce;
  logic            wbuf_half1_we;
  logic [5:0]      wbuf_half1_addr;
  logic [255:0]    wbuf_half1_wdata;
  logic [255:0]    wbuf_half1_rdata;
  logic            wbuf_meta_ce;
  logic            wbuf_meta_we;
  logic [5:0]      wbuf_meta_addr;
  wbuf_meta_t      wbuf_meta_wdata;
  wbuf_meta_t      wbuf_meta_rdata;
  logic [255:0]    wbuf_meta_raw;

  // read/merge buffer
  logic            rmbuf_data_ce;
  logic            rmbuf_data_we;
  logic [5:0]      rmbuf_data_addr;
  logic [255:0]    rmbuf_half0_wdata;
  logic [255:0]    rmbuf_half1_wdata;
  logic [255:0]    rmbuf_half0_rdata;
  logic [255:0]    rmbuf_half1_rdata;
  logic            rmbuf_meta_ce;
  logic            rmbuf_meta_we;
  logic [5:0]      rmbuf_meta_addr;
  rmbuf_meta_t     rmbuf_meta_wdata;
  rmbuf_meta_t     rmbuf_meta_rdata;
  logic [255:0]    rmbuf_meta_raw;

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [29:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_err;
  logic        irq;

  mdp_reg_bridge u_bridge (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .reg_irq      (reg_irq),
    .clk          (mclk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_err   (access_err),
    .irq          (irq)
  );

  // REGISTER FILE
  logic         sweep_start;
  logic         sweep_resume;
  logic [7:0]   sweep_region;
  logic [2:0]   sweep_desc;
  logic [24:0]  sweep_offset;
  logic         sweep_busy;
  logic         sweep_done;
  logic         sweep_finish;
  logic [7:0]   sweeper_in_use;
  logic         record_interrupted;
  logic [7:0]   record_region;
  logic [2:0]   record_old_desc;
  logic [2:0]   record_new_desc;
  logic [24:0]  record_low;
  logic [63:0]  record_retired;
  logic         record_poisoned;
  logic         capture_enable;
  logic         capture_freeze_on_error;
  logic         capture_freeze;
  logic         capture_unfreeze;
  logic         capture_frozen;
  logic [7:0]   capture_next;
  logic         capture_wrapped;
  logic         capture_froze;
  logic         capture_read;
  logic [7:0]   capture_entry;
  logic [127:0] capture_data;
  logic         event_corrected;
  logic         event_uncorrectable;
  logic [2:0]   event_field_drop;
  logic         event_dfi_drop;
  logic         event_merge_drop;
  logic         event_poisoned;

  mdp_regs #(
    .TRACKED_LINES (N)
  ) u_regs (
    .clk                     (mclk),
    .rst_n                   (rst_n),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_addr             (access_addr),
    .access_wdata            (access_wdata),
    .access_done             (access_done),
    .access_rdata            (access_rdata),
    .access_err              (access_err),
    .init_done               (active),
    .descriptors             (descriptors),
    .mark_valid              (mark_valid),
    .mark_device             (mark_device),
    .tracker_in_use          (tracker_in_use),
    .sweeper_in_use          (sweeper_in_use),
    .table_valid             (regs_table_valid),
    .table_region            (regs_table_region),
    .table_grant             (regs_table_grant),
    .table_rdesc             (table_rdata[2:0]),
    .region_switch           (sweeper_table_valid && sweeper_table_write && sweeper_table_grant),
    .region_old              (window_old_desc),
    .region_new              (sweeper_table_wdesc),
    .sweep_start             (sweep_start),
    .sweep_resume            (sweep_resume),
    .sweep_region            (sweep_region),
    .sweep_desc              (sweep_desc),
    .sweep_offset            (sweep_offset),
    .sweep_busy              (sweep_busy),
    .sweep_done              (sweep_done),
    .sweep_finish            (sweep_finish),
    .sweep_pointer           (window_pointer),
    .sweep_poisoned          (event_poisoned),
    .record_interrupted      (record_interrupted),
    .record_region           (record_region),
    .record_old_desc         (record_old_desc),
    .record_new_desc         (record_new_desc),
    .record_low              (record_low),
    .record_retired          (record_retired),
    .record_poisoned         (record_poisoned),
    .capture_enable          (capture_enable),
    .capture_freeze_on_error (capture_freeze_on_error),
    .capture_freeze          (capture_freeze),
    .capture_unfreeze        (capture_unfreeze),
    .capture_frozen          (capture_frozen),
    .capture_next            (capture_next),
    .capture_wrapped         (capture_wrapped),
    .capture_froze           (capture_froze),
    .capture_read            (capture_read),
    .capture_entry           (capture_entry),
    .capture_data            (capture_data),
    .event_corrected         (event_corrected),
    .event_uncorrectable     (event_uncorrectable),
    .event_field_drop        (event_field_drop),
    .event_dfi_drop          (event_dfi_drop),
    .event_merge_drop        (event_merge_drop),
    .irq                     (irq)
  );

  always_comb begin
    for (int n = 0; n < 8; n++)
      desc_fields[n] = {descriptors[n].layout.dir_width != '0,
                        descriptors[n].layout.key_width != '0,
                        descriptors[n].layout.tag_width != '0};
  end

  // REGION TABLE PORT
  // The sequencer owns the table until it has finished, then the sweeper, the registers
  // and the tracker's lookups in that order.
  assign sweeper_table_grant = !initializing;
  assign regs_table_grant = !initializing && !sweeper_table_valid;
  assign lookup_grant = !initializing && !sweeper_table_valid && !regs_table_valid;

  always_comb begin
    table_ce = 1'b1;
    table_we = 1'b0;
    table_addr = lookup_region;
    table_wdata = '0;
    if (initializing) begin
      table_we = 1'b1;
      table_addr = init_region;
    end else if (sweeper_table_valid) begin
      table_we = sweeper_table_write;
      table_addr = sweeper_table_region;
      table_wdata = {29'd0, sweeper_table_wdesc};
    end else if (regs_table_valid) begin
      table_addr = regs_table_region;
    end else begin
      table_ce = lookup_valid;
    end
  end

  mdp_sram_256x32 u_region_table (
    .clk   (mclk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // SWEEPER
  // A step's slot and its write's W2 come from the tracker and the write path.
  mdp_sweeper #(
    .TRACKED_LINES (N)
  ) u_sweeper (
    .clk                (mclk),
    .rst_n              (rst_n),
    .record_rst_n       (record_rst_n),
    .start              (sweep_start),
    .resume             (sweep_resume),
    .start_region       (sweep_region),
    .start_desc         (sweep_desc),
    .start_offset       (sweep_offset),
    .busy               (sweep_busy),
    .done               (sweep_done),
    .finish             (sweep_finish),
    .sw_valid           (sw_valid),
    .sw_ready           (sw_ready),
    .step_slot          (alloc_slot),
    .written            (sent),
    .written_slot       (sent_slot),
    .poisoned           (event_poisoned),
    .window_active      (window_active),
    .window_region      (window_region),
    .window_pointer     (window_pointer),
    .window_old_desc    (window_old_desc),
    .window_new_desc    (window_new_desc),
    .record_interrupted (record_interrupted),
    .record_region      (record_region),
    .record_old_desc    (record_old_desc),
    .record_new_desc    (record_new_desc),
    .record_low         (record_low),
    .record_retired     (record_retired),
    .record_poisoned    (record_poisoned),
    .table_valid        (sweeper_table_valid),
    .table_write        (sweeper_table_write),
    .table_region       (sweeper_table_region),
    .table_wdesc        (sweeper_table_wdesc),
    .table_grant        (sweeper_table_grant),
    .table_rdesc        (table_rdata[2:0]),
    .desc_in_use        (sweeper_in_use)
  );

  // CLIENT ARBITER AND QUEUE
  logic        queue_ce;
  logic        queue_we;
  logic [6:0]  queue_addr;
  logic [63:0] queue_wdata;
  logic [63:0] queue_rdata;

  mdp_arbiter u_arbiter (
    .clk           (mclk),
    .rst_n         (rst_n),
    .enable        (active),
    .clt_tag_valid (clt_tag_valid),
    .clt_tag_ready (clt_tag_ready),
    .clt_tag_addr  (clt_tag_addr),
    .clt_tag_value (clt_tag_value),
    .clt_tag_done  (clt_tag_done),
    .clt_key_valid (clt_key_valid),
    .clt_key_ready (clt_key_ready),
    .clt_key_addr  (clt_key_addr),
    .clt_key_value (clt_key_value),
    .clt_key_done  (clt_key_done),
    .clt_dir_valid (clt_dir_valid),
    .clt_dir_ready (clt_dir_ready),
    .clt_dir_addr  (clt_dir_addr),
    .clt_dir_value (clt_dir_value),
    .clt_dir_done  (clt_dir_done),
    .queue_ce      (queue_ce),
    .queue_we      (queue_we),
    .queue_addr    (queue_addr),
    .queue_wdata   (queue_wdata),
    .queue_rdata   (queue_rdata),
    .mg_valid      (mg_valid),
    .mg_ready      (mg_ready),
    .mg_addr       (mg_addr),
    .mg_field      (mg_field),
    .mg_value      (mg_value)
  );

  mdp_sram_128x64 u_clientq (
    .clk   (mclk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata),
    .rdata (queue_rdata)
  );

  // HOST READ PORT
  logic         response_free;
  logic         response_load;
  logic [255:0] response_beat0;
  logic [255:0] response_beat1;
  logic [7:0]   response_id;
  logic [31:0]  response_addr;
  logic [15:0]  response_tag;
  logic [15:0]  response_key;
  logic [31:0]  response_dir;
  logic [1:0]   response_status;

  mdp_host_read u_host_read (
    .clk              (mclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .active           (active),
    .host_rreq_valid  (host_rreq_valid),
    .host_rreq_ready  (host_rreq_ready),
    .host_rreq_addr   (host_rreq_addr),
    .host_rreq_id     (host_rreq_id),
    .request_valid    (hr_valid),
    .request_ready    (hr_ready),
    .request_addr     (hr_addr),
    .request_id       (hr_id),
    .response_free    (response_free),
    .load             (response_load),
    .load_beat0       (response_beat0),
    .load_beat1       (response_beat1),
    .load_id          (response_id),
    .load_addr        (response_addr),
    .load_tag         (response_tag),
    .load_key         (response_key),
    .load_dir         (response_dir),
    .load_status      (response_status),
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

  // ALLOCATION INFO QUEUE
  // Every allocation except a host write leaves its line info for the write buffer's
  // metadata row here, and a new merge its first value for half 0 as well. A host read's
  // info read in E1 or E2 takes an entry still queued for its slot directly. A drain
  // start waits for its own slot's entry, and a host read for the whole queue.
  typedef struct packed {
    logic [5:0]  slot;
    logic [1:0]  source;
    logic [2:0]  rdesc;
    logic [2:0]  wdesc;
    logic [7:0]  host_id;
    logic [31:0] addr;
    logic [1:0]  field;                 // merge value
    logic [31:0] value;
  } info_t;

  info_t      info_queue [2];
  logic       info_head;
  logic       info_tail;
  logic [1:0] info_count;
  logic       info_push;
  logic       info_write;
  info_t      info_new;
  logic       info_request;
  logic       info_grant;
  logic [5:0] info_slot;

  assign info_push = alloc_valid && alloc_source != SOURCE_HOST_WRITE;

  always_comb begin
    info_new = '{slot: alloc_slot,
                 source: alloc_source,
                 rdesc: alloc_desc,
                 wdesc: alloc_source == SOURCE_SWEEP ? window_new_desc : alloc_desc,
                 host_id: '0,
                 addr: hr_addr,
                 field: mg_field,
                 value: mg_value};
    if (alloc_source == SOURCE_HOST_READ)
      info_new.host_id = hr_id;
    if (alloc_source == SOURCE_MERGE)
      info_new.addr = mg_addr;
    if (alloc_source == SOURCE_SWEEP)
      info_new.addr = {window_region, window_pointer[23:0]};
  end

  always_ff @(posedge mclk) begin
    if (info_push)
      info_queue[info_tail] <= info_new;
  end

  // A slot whose line info is still queued must not start its drain. The mask is kept in
  // flops, set at the push and cleared at the write, since decoding it from the queue
  // entries lay on the drain's start path.
  logic [N-1:0] info_queued;

  always_ff @(posedge mclk) begin
    if (!rst_n)
      info_queued <= '0;
    else
      info_queued <= (info_queued & ~(info_write ? N'(1) << info_queue[info_head].slot : N'(0)))
                   | (info_push ? N'(1) << alloc_slot : N'(0));
  end

  logic        forward;
  logic        forward_head;
  logic        forward_other;
  logic [7:0]  forward_id;
  logic [31:0] forward_addr;

  assign forward_head = info_count != '0 && info_queue[info_head].slot == info_slot;
  assign forward_other = info_count == 2'd2 && info_queue[!info_head].slot == info_slot;

  always_ff @(posedge mclk) begin
    if (!rst_n)
      forward <= 1'b0;
    else
      forward <= info_request && info_grant && (forward_head || forward_other);
    if (info_request && info_grant) begin
      forward_id <= forward_head ? info_queue[info_head].host_id : info_queue[!info_head].host_id;
      forward_addr <= forward_head ? info_queue[info_head].addr : info_queue[!info_head].addr;
    end
  end

  always_ff @(posedge mclk) begin
    if (!rst_n) begin
      info_head <= 1'b0;
      info_tail <= 1'b0;
      info_count <= '0;
    end else begin
      if (info_push)
        info_tail <= !info_tail;
      if (info_write)
        info_head <= !info_head;
      info_count <= info_count + 2'(info_push) - 2'(info_write);
    end
  end

  // MERGE VALUES
  // A new merge's first value is written into half 0 of its slot with its line info. A
  // fold reads that row and writes it back with the new value, because the macro has no
  // bit mask, and reads it only once the info queue is empty.
  typedef enum logic [1:0] {
    VALUE_IDLE,
    VALUE_READ,
    VALUE_MERGE,
    VALUE_WRITE
  } value_state_t;

  value_state_t value_state;
  logic [5:0]   value_slot;
  logic [1:0]   value_field;
  logic [31:0]  value_data;
  merge_row_t   value_row;
  logic         value_read;
  logic         value_write;
  logic         value_half0_free;
  logic         info_value_write;
  merge_row_t   stored_row;

  function automatic merge_row_t merge_value(input merge_row_t row, input logic [1:0] field,
                                             input logic [31:0] value);
    merge_row_t merged;
    merged = row;
    case (field)
      2'd0: begin
        merged.tag = value[15:0];
        merged.valid[0] = 1'b1;
      end
      2'd1: begin
        merged.key = value[15:0];
        merged.valid[1] = 1'b1;
      end
      default: begin
        merged.dir = value;
        merged.valid[2] = 1'b1;
      end
    endcase
    return merged;
  endfunction

  assign stored_row = merge_row_t'(wbuf_half0_rdata);
  assign value_read = value_state == VALUE_READ && value_half0_free;
  assign value_write = value_state == VALUE_WRITE && value_half0_free;

  always_ff @(posedge mclk) begin
    if (!rst_n) begin
      value_state <= VALUE_IDLE;
    end else begin
      case (value_state)
        VALUE_IDLE: begin
          if (fold_valid)
            value_state <= VALUE_READ;
        end
        VALUE_READ: begin
          if (value_half0_free)
            value_state <= VALUE_MERGE;
        end
        VALUE_MERGE: begin
          value_state <= VALUE_WRITE;
        end
        default: begin
          if (value_half0_free)
            value_state <= VALUE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge mclk) begin
    if (value_state == VALUE_IDLE) begin
      value_slot <= fold_slot;
      value_field <= mg_field;
      value_data <= mg_value;
    end
    if (value_state == VALUE_MERGE)
      value_row <= merge_value(stored_row, value_field, value_data);
  end

  // Allocation waits for room in the info queue and for a fold to finish, so that a fold
  // placed now always finds the value path free.
  always_ff @(posedge mclk) begin
    if (!rst_n)
      alloc_ready <= 1'b0;
    else
      alloc_ready <= active
                  && info_count + 2'(info_push) - 2'(info_write) != 2'd2
                  && value_state == VALUE_IDLE && !fold_valid;
  end

  // TRACKER
  mdp_tracker #(
    .TRACKED_LINES (N)
  ) u_tracker (
    .clk             (mclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hr_valid        (hr_valid),
    .hr_ready        (hr_ready),
    .hr_addr         (hr_addr),
    .hw_slot_valid   (hw_slot_valid),
    .hw_slot         (hw_slot),
    .hw_take         (hw_take),
    .hw_valid        (hw_valid),
    .hw_ready        (hw_ready),
    .hw_addr         (hw_addr),
    .hw_held_slot    (hw_held_slot),
    .hw_full         (hw_full),
    .mg_valid        (mg_valid),
    .mg_ready        (mg_ready),
    .mg_addr         (mg_addr),
    .mg_field        (mg_field),
    .sw_valid        (sw_valid),
    .sw_ready        (sw_ready),
    .window_active   (window_active),
    .window_region   (window_region),
    .window_pointer  (window_pointer),
    .window_new_desc (window_new_desc),
    .lookup_valid    (lookup_valid),
    .lookup_region   (lookup_region),
    .lookup_grant    (lookup_grant),
    .lookup_desc     (table_rdata[2:0]),
    .desc_fields     (desc_fields),
    .alloc_ready     (alloc_ready),
    .alloc_valid     (alloc_valid),
    .alloc_source    (alloc_source),
    .alloc_slot      (alloc_slot),
    .lines_none      (lines_none),
    .reserved_slot   (reserved_slot),
    .alloc_desc      (alloc_desc),
    .fold_valid      (fold_valid),
    .fold_slot       (fold_slot),
    .field_drop      (tracker_field_drop),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_write     (issue_write),
    .issue_addr      (issue_addr),
    .issue_slot      (issue_slot),
    .read_hold       (read_hold),
    .write_ready     (write_ready),
    .retry           (retry),
    .drain_start     ('0),
    .drain_offer     (drain_offer),
    .drain_take      (drain_take),
    .retire          (retire),
    .retire_offer    (retire_offer),
    .retire_take     (response_free),
    .cmd_slot        (command_tag),
    .cmd_desc        (command_desc),
    .cmd_source      (command_source),
    .desc_in_use     (tracker_in_use)
  );

  // SCHEDULER REQUEST REGISTERS
  // A second register catches the tracker's request in the cycle sch_req_ready falls.
  logic        request_spare;
  logic        spare_write;
  logic [31:0] spare_addr;
  logic [5:0]  spare_tag;
  logic        request_pass;
  logic        request_issue;
  logic        read_requested;

  assign request_pass = !sch_req_valid || sch_req_ready;
  assign request_issue = issue_valid && issue_ready;
  assign read_requested = sch_req_valid && sch_req_ready && !sch_req_write;

  always_ff @(posedge mclk) begin
    if (!rst_n) begin
      sch_req_valid <= 1'b0;
      request_spare <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      if (request_pass)
        sch_req_valid <= request_spare || request_issue;
      request_spare <= request_pass ? request_spare && request_issue : request_spare || request_issue;
      issue_ready <= active && !(request_pass ? request_spare && request_issue : request_spare || request_issue);
    end
  end

  always_ff @(posedge mclk) begin
    if (request_pass) begin
      if (request_spare) begin
        sch_req_write <= spare_write;
        sch_req_addr <= spare_addr;
        sch_req_tag <= spare_tag;
      end else if (request_issue) begin
        sch_req_write <= issue_write;
        sch_req_addr <= issue_addr;
        sch_req_tag <= issue_slot;
      end
    end
    if (request_issue && !(request_pass && !request_spare)) begin
      spare_write <= issue_write;
      spare_addr <= issue_addr;
      spare_tag <= issue_slot;
    end
  end

  // CODEC
  logic         rd_half_valid;
  logic         rd_half_second;
  logic [319:0] rd_half_data;
  logic         rd_syn_valid;
  logic [127:0] rd_syn;
  logic         wr_msg_valid;
  logic [1:0]   wr_msg_r;
  logic [639:0] wr_msg;
  logic         wr_burst_valid;
  logic [639:0] wr_burst;

  mdp_codec u_codec (
    .clk            (mclk),
    .scan_en        (scan_en),
    .rd_half_valid  (rd_half_valid),
    .rd_half_second (rd_half_second),
    .rd_half_data   (rd_half_data),
    .rd_syn_valid   (rd_syn_valid),
    .rd_syn         (rd_syn),
    .wr_msg_valid   (wr_msg_valid),
    .wr_msg_r       (wr_msg_r),
    .wr_msg         (wr_msg),
    .wr_burst_valid (wr_burst_valid),
    .wr_burst       (wr_burst)
  );

  // READ PIPELINE
  logic         read_data_we;
  logic         read_data_re;
  logic [5:0]   read_data_slot;
  logic         read_meta_we;
  logic [5:0]   read_meta_slot;
  logic         bypass_load;
  logic [7:0]   bypass_id;
  logic [31:0]  bypass_addr;
  logic [15:0]  bypass_tag;
  logic [15:0]  bypass_key;
  logic [31:0]  bypass_dir;
  logic [1:0]   bypass_status;
  logic         bypass_capture;
  logic [127:0] bypass_entry;
  logic [5:0]   e4_slot;
  logic         buffered_valid;
  logic [1:0]   buffered_source;
  logic         buffered_correct;
  logic         buffered_failed;
  logic         first_retry;
  logic         late_retry;
  logic         retry_hold;
  logic         host_waiting;

  mdp_read_path u_read_path (
    .clk                 (mclk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .active              (active),
    .dfi_rddata          (dfi_rddata),
    .dfi_rddata_valid    (dfi_rddata_valid),
    .cmd_read            (read_command),
    .cmd_slot            (command_tag),
    .cmd_desc            (command_desc),
    .cmd_source          (command_source),
    .cmd_attempt         (retried[command_tag]),
    .read_requested      (read_requested),
    .descriptors         (descriptors),
    .mark_valid          (mark_valid),
    .mark_device         (mark_device),
    .rd_half_valid       (rd_half_valid),
    .rd_half_second      (rd_half_second),
    .rd_half_data        (rd_half_data),
    .rd_syn_valid        (rd_syn_valid),
    .rd_syn              (rd_syn),
    .buffer_data_we      (read_data_we),
    .buffer_data_re      (read_data_re),
    .buffer_data_slot    (read_data_slot),
    .buffer_half0_wdata  (rmbuf_half0_wdata),
    .buffer_half1_wdata  (rmbuf_half1_wdata),
    .buffer_meta_we      (read_meta_we),
    .buffer_meta_slot    (read_meta_slot),
    .buffer_meta_wdata   (rmbuf_meta_wdata),
    .info_request        (info_request),
    .info_slot           (info_slot),
    .info_grant          (info_grant),
    .info_id             (forward ? forward_id : wbuf_meta_rdata.host_id),
    .info_addr           (forward ? forward_addr : wbuf_meta_rdata.addr),
    .response_free       (response_free),
    .bypass_load         (bypass_load),
    .bypass_id           (bypass_id),
    .bypass_addr         (bypass_addr),
    .bypass_tag          (bypass_tag),
    .bypass_key          (bypass_key),
    .bypass_dir          (bypass_dir),
    .bypass_status       (bypass_status),
    .bypass_capture      (bypass_capture),
    .bypass_entry        (bypass_entry),
    .e4_slot             (e4_slot),
    .buffered_valid      (buffered_valid),
    .buffered_source     (buffered_source),
    .buffered_correct    (buffered_correct),
    .buffered_failed     (buffered_failed),
    .retry_valid         (first_retry),
    .late_retry          (late_retry),
    .retry_hold          (retry_hold),
    .dfi_drop            (event_dfi_drop)
  );

  // DRAIN PATH AND CORRECTION
  logic         feed_read;
  logic [5:0]   feed_slot;
  logic         req_valid;
  logic         req_ready;
  logic [5:0]   req_tag;
  logic [127:0] req_syn;
  logic [1:0]   req_r;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [5:0]   rsp_tag;
  logic [3:0]   rsp_status;
  logic [71:0]  rsp_position;
  logic [95:0]  rsp_value;
  logic         drain_buffer_read;
  logic [5:0]   drain_buffer_slot;
  logic         drain_wbuf_busy;
  logic         beat0_write;
  logic         beat1_write;
  logic         write_blocking;
  logic         beat_pair;
  logic         hold_blocked;
  logic         write_waiting;
  logic         pair_first;               // a pair of beats goes ahead of D3
  logic         write_claim;              // D3 goes ahead of the info write and the beats
  logic         info_first;
  logic         info_due;
  logic         info_merge;
  logic         drain_wbuf_read;
  logic         drain_wbuf_read_data;
  logic         drain_wbuf_write;
  logic [5:0]   drain_wbuf_slot;
  logic [255:0] drain_half0_wdata;
  logic [255:0] drain_half1_wdata;
  wbuf_meta_t   drain_meta_wdata;
  logic         drain_free;
  logic         drain_load;
  logic [255:0] drain_beat0;
  logic [255:0] drain_beat1;
  logic [7:0]   drain_id;
  logic [31:0]  drain_addr;
  logic [15:0]  drain_tag;
  logic [15:0]  drain_key;
  logic [31:0]  drain_dir;
  logic [1:0]   drain_status;
  logic [N-1:0] drain_write_ready;
  logic [N-1:0] drain_retire;
  logic [N-1:0] drain_retire_offer;
  logic [N-1:0] drain_retry;
  logic         drain_retry_any;
  logic         dropped;
  logic [5:0]   dropped_slot;
  logic         drain_capture;
  logic [127:0] drain_entry;
  logic         drain_corrected;
  logic         drain_field_drop;
  logic         e4_host;            // a complete host read in E4

  mdp_correct u_correct (
    .clk             (mclk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_syn         (req_syn),
    .req_r           (req_r),
    .req_mark_valid  (mark_valid),
    .req_mark_device (mark_device),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_tag         (rsp_tag),
    .rsp_status      (rsp_status),
    .rsp_position    (rsp_position),
    .rsp_value       (rsp_value)
  );

  mdp_drain #(
    .TRACKED_LINES (N)
  ) u_drain (
    .clk                 (mclk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .descriptors         (descriptors),
    .mark_valid          (mark_valid),
    .mark_device         (mark_device),
    .retried             (retried),
    .buffered_valid      (buffered_valid),
    .buffered_slot       (e4_slot),
    .buffered_source     (buffered_source),
    .buffered_correct    (buffered_correct),
    .buffered_failed     (buffered_failed),
    .feed_direct         (e4_host && buffered_correct),
    .feed_read           (feed_read),
    .feed_slot           (feed_slot),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_tag             (req_tag),
    .req_syn             (req_syn),
    .req_r               (req_r),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_position        (rsp_position),
    .rsp_value           (rsp_value),
    .buffer_busy         (read_data_we || read_data_re || read_meta_we),
    .meta_busy           (read_meta_we),
    .buffer_read         (drain_buffer_read),
    .buffer_slot         (drain_buffer_slot),
    .buffer_half0_rdata  (rmbuf_half0_rdata),
    .buffer_half1_rdata  (rmbuf_half1_rdata),
    .buffer_meta_rdata   (rmbuf_meta_rdata),
    .wbuf_busy           (drain_wbuf_busy),
    .beat_busy           (pair_first || (!write_blocking && (beat0_write || beat1_write))
                          || (info_count != '0 && info_first)),
    .write_blocking      (write_blocking),
    .hold_blocked        (hold_blocked),
    .write_waiting       (write_waiting),
    .fold_busy           (value_state != VALUE_IDLE),
    .info_queued         (info_queued),
    .info_empty          (info_count == '0),
    .info_pushed         (info_push ? N'(1) << alloc_slot : N'(0)),
    .info_written        (info_write),
    .info_written_slot   (info_queue[info_head].slot),
    .wbuf_read           (drain_wbuf_read),
    .wbuf_read_data      (drain_wbuf_read_data),
    .wbuf_write          (drain_wbuf_write),
    .wbuf_slot           (drain_wbuf_slot),
    .wbuf_half0_rdata    (wbuf_half0_rdata),
    .wbuf_half1_rdata    (wbuf_half1_rdata),
    .wbuf_meta_rdata     (wbuf_meta_rdata),
    .wbuf_half0_wdata    (drain_half0_wdata),
    .wbuf_half1_wdata    (drain_half1_wdata),
    .wbuf_meta_wdata     (drain_meta_wdata),
    .response_free       (drain_free),
    .response_load       (drain_load),
    .response_beat0      (drain_beat0),
    .response_beat1      (drain_beat1),
    .response_id         (drain_id),
    .response_addr       (drain_addr),
    .response_tag        (drain_tag),
    .response_key        (drain_key),
    .response_dir        (drain_dir),
    .response_status     (drain_status),
    .write_ready         (drain_write_ready),
    .retire              (drain_retire),
    .retire_offer        (drain_retire_offer),
    .retry               (drain_retry),
    .retry_any           (drain_retry_any),
    .lines_none          (lines_none),
    .reserved_slot       (reserved_slot),
    .drain_offer         (drain_offer),
    .drain_take          (drain_take),
    .host_waiting        (host_waiting),
    .dropped             (dropped),
    .dropped_slot        (dropped_slot),
    .capture_valid       (drain_capture),
    .capture_entry       (drain_entry),
    .event_corrected     (drain_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_merge_drop    (event_merge_drop),
    .event_field_drop    (drain_field_drop),
    .event_poisoned      (event_poisoned)
  );

  assign write_ready = drain_write_ready;
  assign late_retry = drain_retry_any;
  assign read_hold = retry_hold || host_waiting;

  // HOST RESPONSE LOAD
  // A host read held in D2 can wait for the port while a bypass line reaches E4, and
  // both would load when the port frees. The drain sees the port free only when no
  // bypass line takes it, so the bypass goes first and the held line stays in D2.
  //
  // The response and capture selects use the bypass candidate rather than bypass_load,
  // so that host_rrsp_ready reaches only the load enables. Every complete host read in
  // E3 reads the data rows, so a registered copy of that read marks a complete host read
  // in E4, and the candidate is one with zero syndromes that did not fail. The same read
  // keeps the drain from starting, so no drain result is logged beside a candidate.
  logic bypass_candidate;

  always_ff @(posedge mclk) begin
    if (!rst_n)
      e4_host <= 1'b0;
    else
      e4_host <= read_data_re;
  end

  assign bypass_candidate = e4_host && !buffered_correct && !buffered_failed;
  assign drain_free = response_free && !bypass_candidate;
  assign response_load = bypass_load || drain_load;
  assign response_beat0 = bypass_candidate ? rmbuf_half0_rdata : drain_beat0;
  assign response_beat1 = bypass_candidate ? rmbuf_half1_rdata : drain_beat1;
  assign response_id = bypass_candidate ? bypass_id : drain_id;
  assign response_addr = bypass_candidate ? bypass_addr : drain_addr;
  assign response_tag = bypass_candidate ? bypass_tag : drain_tag;
  assign response_key = bypass_candidate ? bypass_key : drain_key;
  assign response_dir = bypass_candidate ? bypass_dir : drain_dir;
  assign response_status = bypass_candidate ? bypass_status : drain_status;

  // WRITE PIPELINE
  logic       sent_host;
  logic [7:0] sent_id;
  logic       write_field_drop;

  mdp_write_path u_write_path (
    .clk              (mclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .command          (w1),
    .command_slot     (command_tag),
    .command_desc     (command_desc),
    .descriptors      (descriptors),
    .wbuf_half0_rdata (wbuf_half0_rdata),
    .wbuf_half1_rdata (wbuf_half1_rdata),
    .wbuf_meta_rdata  (wbuf_meta_rdata),
    .wr_msg_valid     (wr_msg_valid),
    .wr_msg_r         (wr_msg_r),
    .wr_msg           (wr_msg),
    .wr_burst_valid   (wr_burst_valid),
    .wr_burst         (wr_burst),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .sent             (sent),
    .sent_slot        (sent_slot),
    .sent_host        (sent_host),
    .sent_id          (sent_id),
    .field_drop       (write_field_drop)
  );

  // HOST WRITE PORT
  logic [5:0]   beat0_slot;
  logic [5:0]   beat1_slot;
  logic [255:0] beat0_wdata;
  logic [255:0] beat1_wdata;
  wbuf_meta_t   beat1_meta;
  logic         response_fetch;
  logic [5:0]   response_fetch_slot;
  logic         half0_free;
  logic         half1_free;
  logic         beat0_offer;
  logic         beat1_offer;
  logic         fetch_free;
  logic [N-1:0] host_write_retire;

  mdp_host_write #(
    .TRACKED_LINES (N)
  ) u_host_write (
    .clk             (mclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .active          (active),
    .host_wreq_valid (host_wreq_valid),
    .host_wreq_ready (host_wreq_ready),
    .host_wreq_addr  (host_wreq_addr),
    .host_wreq_id    (host_wreq_id),
    .host_wreq_data  (host_wreq_data),
    .host_wreq_strb  (host_wreq_strb),
    .host_wreq_tag   (host_wreq_tag),
    .host_wreq_key   (host_wreq_key),
    .host_wreq_dir   (host_wreq_dir),
    .host_wrsp_valid (host_wrsp_valid),
    .host_wrsp_ready (host_wrsp_ready),
    .host_wrsp_id    (host_wrsp_id),
    .host_wrsp_err   (host_wrsp_err),
    .slot_valid      (hw_slot_valid),
    .slot            (hw_slot),
    .slot_take       (hw_take),
    .request_valid   (hw_valid),
    .request_ready   (hw_ready),
    .request_addr    (hw_addr),
    .request_slot    (hw_held_slot),
    .request_full    (hw_full),
    .half0_free      (half0_free),
    .half1_free      (half1_free),
    .write_waiting   (write_waiting),
    .hold            (drain_wbuf_read),
    .half0_offer     (beat0_offer),
    .half1_offer     (beat1_offer),
    .half0_write     (beat0_write),
    .half0_slot      (beat0_slot),
    .half1_write     (beat1_write),
    .half1_slot      (beat1_slot),
    .pair_ready      (beat_pair),
    .half0_wdata     (beat0_wdata),
    .half1_wdata     (beat1_wdata),
    .meta_wdata      (beat1_meta),
    .meta_free       (fetch_free),
    .meta_read       (response_fetch),
    .meta_slot       (response_fetch_slot),
    .meta_rdata      (wbuf_meta_rdata),
    .sent            (sent),
    .sent_slot       (sent_slot),
    .sent_host       (sent_host),
    .sent_id         (sent_id),
    .dropped         (dropped),
    .dropped_slot    (dropped_slot),
    .retire          (host_write_retire)
  );

  // WRITE BUFFER PORTS
  // Priority: W1 read, line info read of a host read in E1 or E2, drain D0, then the
  // allocation info write, host beats and D3, then folds and the response ID read.
  // Normally the info write and the beats go ahead of D3, because a partial write whose
  // beats wait holds back its allocation and read request. While a line in D1 or D2
  // waits for the write registers, D3 goes ahead of the info write and of a single beat,
  // and once the line in D2 has held back the next D0 for two cycles it also passes a
  // pair of beats. A full info queue always goes before D3. A beat 0 without its beat 1
  // waits for D3.
  logic       drain_meta;
  logic       drain_half;
  logic       info_due_open;
  logic [1:0] hold_wait;                  // cycles the next D0 has waited for D3

  assign info_grant = !w1;
  assign info_first = info_count == 2'd2 || !write_blocking;
  assign info_due_open = info_count != '0 && !w1 && !info_request;
  assign info_due = info_due_open && !drain_wbuf_read;
  assign info_merge = info_queue[info_head].source == SOURCE_MERGE;
  assign info_write = info_due && (info_first || (!drain_wbuf_write && !beat0_write && !beat1_write));
  assign drain_wbuf_busy = w1 || info_request;
  assign drain_meta = drain_wbuf_read || drain_wbuf_write;
  assign drain_half = drain_wbuf_read_data || drain_wbuf_write;
  assign info_value_write = info_write && info_merge;
  assign pair_first = beat_pair && !(hold_blocked && hold_wait == 2'd2);
  assign write_claim = write_blocking && !w1 && !info_request && !pair_first && info_count != 2'd2;
  assign half0_free = !w1 && !(info_due_open && info_first && info_merge) && !write_claim;
  assign half1_free = !w1 && !info_request && !(info_due_open && info_first) && !write_claim;
  assign value_half0_free = !w1 && !drain_half && !beat0_write && info_count == '0;
  assign fetch_free = !w1 && !info_request && !info_write && !drain_meta && !beat1_write;

  // D3 behind beat pairs
  // A blocked D3 that passed the pairs at once let the drain outrun a stream of partial
  // writes, until the tracker ran low and DRAM command slots went unused. The two cycles
  // still bound the drain's wait behind a stream of full writes.
  always_ff @(posedge mclk) begin
    if (!rst_n || !hold_blocked || drain_wbuf_write)
      hold_wait <= '0;
    else if (hold_wait != 2'd2)
      hold_wait <= hold_wait + 2'd1;
  end

  // Line info row of the queue's head
  function automatic wbuf_meta_t info_meta_row();
    return '{spare: '0,
             poison: 1'b0,
             packed_word: 1'b0,
             full: 1'b0,
             wdesc: info_queue[info_head].wdesc,
             rdesc: info_queue[info_head].rdesc,
             source: info_queue[info_head].source,
             host_id: info_queue[info_head].host_id,
             addr: info_queue[info_head].addr,
             word: '0,
             mask: '0};
  endfunction

  // WRITE DATA
  // The data are selected by the grants as they would be without a D0 start, which
  // arrives late and reaches the 256-bit selects only at the last stage. With a start, a
  // fold's value is the only write left (beside a host read's D0, which reads only the
  // metadata row), and the other writers' enables are off.
  logic drain_write_open;
  logic info_write_open;

  assign drain_write_open = write_waiting && !drain_wbuf_busy
                         && !(pair_first || (!write_blocking && (beat0_offer || beat1_offer))
                              || (info_count != '0 && info_first));
  assign info_write_open = info_due_open && (info_first || (!drain_write_open && !beat0_offer && !beat1_offer));

  always_comb begin
    if (drain_wbuf_read)
      wbuf_half0_wdata = 256'(value_row);
    else if (info_write_open && info_merge)
      wbuf_half0_wdata = 256'(merge_value('0, info_queue[info_head].field, info_queue[info_head].value));
    else if (drain_write_open)
      wbuf_half0_wdata = drain_half0_wdata;
    else if (beat0_offer)
      wbuf_half0_wdata = beat0_wdata;
    else
      wbuf_half0_wdata = 256'(value_row);
  end

  assign wbuf_half1_wdata = drain_write_open ? drain_half1_wdata : beat1_wdata;

  always_comb begin
    if (info_write_open)
      wbuf_meta_wdata = info_meta_row();
    else if (drain_write_open)
      wbuf_meta_wdata = drain_meta_wdata;
    else
      wbuf_meta_wdata = beat1_meta;
  end

  // ENABLES AND ADDRESSES
  always_comb begin
    wbuf_half0_ce = 1'b1;
    wbuf_half0_we = 1'b0;
    wbuf_half0_addr = command_tag;
    if (w1) begin
      wbuf_half0_addr = command_tag;
    end else if (info_value_write) begin
      wbuf_half0_we = 1'b1;
      wbuf_half0_addr = info_queue[info_head].slot;
    end else if (drain_half) begin
      wbuf_half0_we = drain_wbuf_write;
      wbuf_half0_addr = drain_wbuf_slot;
    end else if (beat0_write) begin
      wbuf_half0_we = 1'b1;
      wbuf_half0_addr = beat0_slot;
    end else if (value_read || value_write) begin
      wbuf_half0_we = value_write;
      wbuf_half0_addr = value_slot;
    end else begin
      wbuf_half0_ce = 1'b0;
    end
  end

  always_comb begin
    wbuf_half1_ce = 1'b1;
    wbuf_half1_we = 1'b0;
    wbuf_half1_addr = command_tag;
    if (w1) begin
      wbuf_half1_addr = command_tag;
    end else if (drain_half) begin
      wbuf_half1_we = drain_wbuf_write;
      wbuf_half1_addr = drain_wbuf_slot;
    end else if (beat1_write) begin
      wbuf_half1_we = 1'b1;
      wbuf_half1_addr = beat1_slot;
    end else begin
      wbuf_half1_ce = 1'b0;
    end
  end

  always_comb begin
    wbuf_meta_ce = 1'b1;
    wbuf_meta_we = 1'b0;
    wbuf_meta_addr = command_tag;
    if (w1) begin
      wbuf_meta_addr = command_tag;
    end else if (info_request) begin
      wbuf_meta_addr = info_slot;
    end else if (info_write) begin
      wbuf_meta_we = 1'b1;
      wbuf_meta_addr = info_queue[info_head].slot;
    end else if (drain_meta) begin
      wbuf_meta_we = drain_wbuf_write;
      wbuf_meta_addr = drain_wbuf_slot;
    end else if (beat1_write) begin
      wbuf_meta_we = 1'b1;
      wbuf_meta_addr = beat1_slot;
    end else if (response_fetch) begin
      wbuf_meta_addr = response_fetch_slot;
    end else begin
      wbuf_meta_ce = 1'b0;
    end
  end

  assign wbuf_meta_rdata = wbuf_meta_t'(wbuf_meta_raw);

  mdp_sram_64x256 u_wbuf_half0 (
    .clk   (mclk),
    .ce    (wbuf_half0_ce),
    .we    (wbuf_half0_we),
    .addr  (wbuf_half0_addr),
    .wdata (wbuf_half0_wdata),
    .rdata (wbuf_half0_rdata)
  );

  mdp_sram_64x256 u_wbuf_half1 (
    .clk   (mclk),
    .ce    (wbuf_half1_ce),
    .we    (wbuf_half1_we),
    .addr  (wbuf_half1_addr),
    .wdata (wbuf_half1_wdata),
    .rdata (wbuf_half1_rdata)
  );

  mdp_sram_64x256 u_wbuf_meta (
    .clk   (mclk),
    .ce    (wbuf_meta_ce),
    .we    (wbuf_meta_we),
    .addr  (wbuf_meta_addr),
    .wdata (256'(wbuf_meta_wdata)),
    .rdata (wbuf_meta_raw)
  );

  // READ/MERGE BUFFER PORTS
  // Priority: E2 write and E3 read of the data rows, E3 write of the third row, then the
  // drain, then the correction feed.
  assign rmbuf_data_ce = read_data_we || read_data_re || drain_buffer_read;
  assign rmbuf_data_we = read_data_we;
  assign rmbuf_data_addr = read_data_we || read_data_re ? read_data_slot : drain_buffer_slot;
  assign rmbuf_meta_ce = read_meta_we || drain_buffer_read || feed_read;
  assign rmbuf_meta_we = read_meta_we;
  assign rmbuf_meta_addr = read_meta_we ? read_meta_slot : drain_buffer_read ? drain_buffer_slot : feed_slot;
  assign rmbuf_meta_rdata = rmbuf_meta_t'(rmbuf_meta_raw);

  mdp_sram_64x256 u_rmbuf_half0 (
    .clk   (mclk),
    .ce    (rmbuf_data_ce),
    .we    (rmbuf_data_we),
    .addr  (rmbuf_data_addr),
    .wdata (rmbuf_half0_wdata),
    .rdata (rmbuf_half0_rdata)
  );

  mdp_sram_64x256 u_rmbuf_half1 (
    .clk   (mclk),
    .ce    (rmbuf_data_ce),
    .we    (rmbuf_data_we),
    .addr  (rmbuf_data_addr),
    .wdata (rmbuf_half1_wdata),
    .rdata (rmbuf_half1_rdata)
  );

  mdp_sram_64x256 u_rmbuf_meta (
    .clk   (mclk),
    .ce    (rmbuf_meta_ce),
    .we    (rmbuf_meta_we),
    .addr  (rmbuf_meta_addr),
    .wdata (256'(rmbuf_meta_wdata)),
    .rdata (rmbuf_meta_raw)
  );

  // SLOT EVENTS
  always_comb begin
    retry = drain_retry;
    if (first_retry)
      retry[e4_slot] = 1'b1;
  end

  // The host line that takes a free port retires with the load: the bypass candidate if
  // there is one, else the line held in D2. The tracker applies the offer when the port
  // is free, so that host_rrsp_ready only selects between its finished decisions.
  always_comb begin
    retire_offer = drain_retire_offer;
    if (bypass_candidate) begin
      retire_offer = '0;
      retire_offer[e4_slot] = 1'b1;
    end
  end

  always_comb begin
    retire = drain_retire | host_write_retire;
    if (sent && !sent_host)
      retire[sent_slot] = 1'b1;
  end

  // A slot's read is a second attempt from its retry until the slot is allocated again.
  // The drain's retry follows host_rrsp_ready, so the rest is a kept wire that it extends.
  (* keep *) logic [N-1:0] retried_rest;

  assign retried_rest = alloc_valid ? retried & ~(N'(1) << alloc_slot) : retried;

  always_ff @(posedge mclk) begin
    if (!rst_n)
      retried <= '0;
    else
      retried <= retried_rest | retry;
  end

  // CAPTURE LOG
  logic         capture_ce;
  logic         capture_we;
  logic [7:0]   capture_addr;
  logic [127:0] capture_wdata;
  logic [127:0] capture_rdata;

  mdp_capture u_capture (
    .clk             (mclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .log_valid       (bypass_capture || drain_capture),
    .log_entry       (bypass_candidate ? bypass_entry : drain_entry),
    .enable          (capture_enable),
    .freeze_on_error (capture_freeze_on_error),
    .freeze          (capture_freeze),
    .unfreeze        (capture_unfreeze),
    .frozen          (capture_frozen),
    .next            (capture_next),
    .wrapped         (capture_wrapped),
    .froze           (capture_froze),
    .read            (capture_read),
    .read_entry      (capture_entry),
    .read_data       (capture_data),
    .memory_ce       (capture_ce),
    .memory_we       (capture_we),
    .memory_addr     (capture_addr),
    .memory_wdata    (capture_wdata),
    .memory_rdata    (capture_rdata)
  );

  mdp_sram_256x128 u_capture_log (
    .clk   (mclk),
    .ce    (capture_ce),
    .we    (capture_we),
    .addr  (capture_addr),
    .wdata (capture_wdata),
    .rdata (capture_rdata)
  );

  // CHECKS
  // The response port, the capture log and W1 each rely on an exclusivity argued above.
  logic w1_before;

  always_ff @(posedge mclk) begin
    w1_before <= w1;
    if (rst_n) begin
      assert (!(bypass_load && drain_load));
      assert (!(bypass_capture && drain_capture));
      assert (bypass_load == (bypass_candidate && response_free));
      assert (!(bypass_candidate && drain_capture));
      assert (!(w1 && w1_before));
      assert (!(drain_wbuf_write && (drain_wbuf_read || info_write || beat0_write || beat1_write)));
      assert (!(drain_wbuf_read && (info_write || beat0_write || beat1_write)));
      assert (!(read_data_we && read_data_re));
      assert (info_queued == queued_slots(info_count, info_queue[info_head].slot, info_queue[!info_head].slot));
      if (wbuf_half0_we)
        assert (wbuf_half0_wdata == (info_value_write ? 256'(merge_value('0, info_queue[info_head].field, info_queue[info_head].value))
                                     : drain_wbuf_write ? drain_half0_wdata
                                     : beat0_write ? beat0_wdata : 256'(value_row)));
      if (wbuf_half1_we)
        assert (wbuf_half1_wdata == (drain_wbuf_write ? drain_half1_wdata : beat1_wdata));
      if (wbuf_meta_we)
        assert (wbuf_meta_wdata == (info_write ? info_meta_row() : drain_wbuf_write ? drain_meta_wdata : beat1_meta));
    end
  end

  function automatic logic [N-1:0] queued_slots(input logic [1:0] count, input logic [5:0] head_slot,
                                                input logic [5:0] next_slot);
    queued_slots = '0;
    if (count != '0)
      queued_slots[head_slot] = 1'b1;
    if (count == 2'd2)
      queued_slots[next_slot] = 1'b1;
  endfunction

  // EVENTS
  assign event_corrected = (bypass_load && bypass_status == STATUS_NO_CHECK) || drain_corrected;
  assign event_field_drop = {drain_field_drop, write_field_drop, tracker_field_drop};

endmodule
