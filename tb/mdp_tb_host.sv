module mdp_tb_host
  import mdp_ref_pkg::*;
  import mdp_tb_pkg::*;
(
  input  logic         mclk,
  input  logic         in_reset,
  input  logic         mrst_n,

  output logic         host_wreq_valid,
  input  logic         host_wreq_ready,
  output logic [31:0]  host_wreq_addr,
  output logic [7:0]   host_wreq_id,
  output logic         host_wreq_last,
  output logic [255:0] host_wreq_data,
  output logic [31:0]  host_wreq_strb,
  output logic [15:0]  host_wreq_tag,
  output logic [15:0]  host_wreq_key,
  output logic [31:0]  host_wreq_dir,
  input  logic         host_wrsp_valid,
  output logic         host_wrsp_ready,
  input  logic [7:0]   host_wrsp_id,
  input  logic         host_wrsp_err,

  output logic         host_rreq_valid,
  input  logic         host_rreq_ready,
  output logic [31:0]  host_rreq_addr,
  output logic [7:0]   host_rreq_id,
  input  logic         host_rrsp_valid,
  output logic         host_rrsp_ready,
  input  logic [7:0]   host_rrsp_id,
  input  logic [31:0]  host_rrsp_addr,
  input  logic         host_rrsp_last,
  input  logic [255:0] host_rrsp_data,
  input  logic [15:0]  host_rrsp_tag,
  input  logic [15:0]  host_rrsp_key,
  input  logic [31:0]  host_rrsp_dir,
  input  logic [1:0]   host_rrsp_status
);

  typedef struct {
    logic [31:0] addr;
    logic [7:0]  id;
  } read_t;

  typedef struct {
    logic [31:0] addr;
    ref_line_t   data;
    logic [63:0] strobe;
    logic [15:0] tag;
    logic [15:0] key;
    logic [31:0] dir;
  } write_t;

  // SETTINGS
  int          read_valid_percent = 100;
  int          write_valid_percent = 100;
  int          beat_gap_max = 0;
  bit          hold_beat1 = 0;          // keep beat 1 back after beat 0 has been taken
  int          rrsp_ready_percent = 100;
  int          wrsp_ready_percent = 100;
  bit          record_responses = 0;

  // STATE
  read_t       reads[$];
  write_t      writes[$];
  int          read_id = 0;
  int          write_id = 0;
  bit          write_beat = 0;        // 1 while beat 1 is due
  int          beat_wait = 0;
  write_t      current;
  int          reads_accepted = 0;
  int          writes_accepted = 0;
  longint      response_times[$];

  // read response in progress
  bit          beat0_seen = 0;
  bit          offered = 0;
  longint      offer_cycle = 0;
  logic [31:0] rsp_addr;
  logic [7:0]  rsp_id;
  logic [255:0] rsp_data0;
  logic [15:0] rsp_tag;
  logic [15:0] rsp_key;
  logic [31:0] rsp_dir;
  logic [1:0]  rsp_status;
  bit          beat1_due = 0;

  // previous cycle, for stability checks
  bit          last_rrsp_stalled = 0;
  logic [362:0] last_rrsp_payload;
  bit          last_wrsp_stalled = 0;
  logic [8:0]  last_wrsp_payload;

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && !host_rreq_valid && !host_wreq_valid && !write_beat;
  endfunction

  function automatic bit beat0_taken();
    return write_beat;
  endfunction

  function automatic void push_read(logic [31:0] addr);
    read_t read;
    read.addr = addr;
    read.id = 8'(read_id++);
    reads.push_back(read);
  endfunction

  function automatic void push_write(logic [31:0] addr, ref_line_t data, logic [63:0] strobe, logic [15:0] tag,
                                     logic [15:0] key, logic [31:0] dir);
    write_t write;
    write.addr = addr;
    write.data = data;
    write.strobe = strobe;
    write.tag = tag;
    write.key = key;
    write.dir = dir;
    writes.push_back(write);
  endfunction

  // Drop every request not yet accepted, as a host does when the block is reset.
  function automatic void flush();
    reads.delete();
    writes.delete();
    write_beat = 0;
    host_rreq_valid <= 0;
    host_wreq_valid <= 0;
  endfunction

  function automatic void flush_responses();
    beat0_seen = 0;
    offered = 0;
    beat1_due = 0;
    last_rrsp_stalled = 0;
    last_wrsp_stalled = 0;
  endfunction

  function automatic logic [7:0] free_write_id();
    for (int tries = 0; tries < 256; tries++) begin
      logic [7:0] id = 8'(write_id++);
      if (!board.writes_open.exists(int'(id)))
        return id;
    end
    return 8'(write_id);
  endfunction

  always @(posedge mclk) begin
    automatic logic [362:0] rrsp_payload = {host_rrsp_id, host_rrsp_addr, host_rrsp_last, host_rrsp_data, host_rrsp_tag,
                                  host_rrsp_key, host_rrsp_dir, host_rrsp_status};
    automatic logic [8:0]   wrsp_payload = {host_wrsp_id, host_wrsp_err};
    automatic bit read_taken = host_rreq_valid && host_rreq_ready;
    automatic bit write_taken = host_wreq_valid && host_wreq_ready;

    // READ REQUESTS
    if (read_taken) begin
      if (in_reset)
        tb_fail("host_rreq transfer while the block is in reset");
      board.host_read(host_rreq_addr, host_rreq_id);
      reads_accepted++;
      if (reads.size() != 0)
        void'(reads.pop_front());
    end
    if (!(host_rreq_valid && !read_taken)) begin
      if (reads.size() != 0 && $urandom_range(99) < read_valid_percent) begin
        host_rreq_valid <= 1;
        host_rreq_addr <= reads[0].addr;
        host_rreq_id <= reads[0].id;
      end else begin
        host_rreq_valid <= 0;
        host_rreq_addr <= $urandom();
        host_rreq_id <= $urandom();
      end
    end

    // WRITE REQUESTS
    if (write_taken) begin
      if (in_reset)
        tb_fail("host_wreq transfer while the block is in reset");
      if (!write_beat) begin
        write_beat = 1;
        beat_wait = int'($urandom_range(beat_gap_max));
      end else begin
        board.host_write(current.addr, host_wreq_id, current.data, current.strobe, current.tag, current.key,
                         current.dir);
        writes_accepted++;
        write_beat = 0;
      end
    end
    if (!(host_wreq_valid && !write_taken)) begin
      host_wreq_valid <= 0;
      if (write_beat) begin
        if (beat_wait > 0 || hold_beat1) begin
          if (beat_wait > 0)
            beat_wait--;
        end else if ($urandom_range(99) < write_valid_percent) begin
          host_wreq_valid <= 1;
          host_wreq_last <= 1;
          host_wreq_data <= current.data[511:256];
          host_wreq_strb <= current.strobe[63:32];
          host_wreq_addr <= $urandom();
          host_wreq_tag <= $urandom();
          host_wreq_key <= $urandom();
          host_wreq_dir <= $urandom();
        end
      end else if (writes.size() != 0 && $urandom_range(99) < write_valid_percent) begin
        current = writes.pop_front();
        host_wreq_valid <= 1;
        host_wreq_last <= 0;
        host_wreq_addr <= current.addr;
        host_wreq_id <= free_write_id();
        host_wreq_data <= current.data[255:0];
        host_wreq_strb <= current.strobe[31:0];
        host_wreq_tag <= current.tag;
        host_wreq_key <= current.key;
        host_wreq_dir <= current.dir;
      end
    end

    // READ RESPONSES
    if (armed && last_rrsp_stalled && mrst_n && (!host_rrsp_valid || rrsp_payload != last_rrsp_payload))
      tb_fail("host_rrsp offer withdrawn or changed before its transfer");
    rrsp_ready_hist[int'(cycle % longint'(HISTORY))] = host_rrsp_ready;
    rrsp_beat_hist[int'(cycle % longint'(HISTORY))] = host_rrsp_valid && host_rrsp_ready;
    if (beat1_due && !host_rrsp_valid && mrst_n)
      tb_fail($sformatf("beat 1 of the read of line %h not offered in the cycle after beat 0", rsp_addr));
    beat1_due = 0;
    if (armed && host_rrsp_valid && !beat0_seen && !offered) begin
      offered = 1;
      offer_cycle = cycle;
      board.read_offered(host_rrsp_addr, host_rrsp_id);
      if (record_responses)
        response_times.push_back(cycle);
    end
    if (armed && host_rrsp_valid && host_rrsp_ready) begin
      if (!beat0_seen) begin
        if (host_rrsp_last)
          tb_fail($sformatf("read response for line %h starts with host_rrsp_last high", host_rrsp_addr));
        beat0_seen = 1;
        rsp_addr = host_rrsp_addr;
        rsp_id = host_rrsp_id;
        rsp_data0 = host_rrsp_data;
        rsp_tag = host_rrsp_tag;
        rsp_key = host_rrsp_key;
        rsp_dir = host_rrsp_dir;
        rsp_status = host_rrsp_status;
        beat1_due = 1;
      end else begin
        automatic tb_event e = new;
        if (!host_rrsp_last)
          tb_fail($sformatf("beat 1 of the read of line %h without host_rrsp_last", rsp_addr));
        if (host_rrsp_addr != rsp_addr || host_rrsp_id != rsp_id || host_rrsp_tag != rsp_tag ||
            host_rrsp_key != rsp_key || host_rrsp_dir != rsp_dir || host_rrsp_status != rsp_status)
          tb_fail($sformatf("beat 1 of the read of line %h differs from beat 0 in id, address, fields or status",
                            rsp_addr));
        e.kind = EV_HRSP;
        e.addr = rsp_addr;
        e.id = rsp_id;
        e.line = {host_rrsp_data, rsp_data0};
        e.tag = rsp_tag;
        e.key = rsp_key;
        e.dir = rsp_dir;
        e.status = rsp_status;
        beat0_seen = 0;
        offered = 0;
        board.read_response(e, offer_cycle);
      end
    end
    last_rrsp_stalled = host_rrsp_valid && !host_rrsp_ready;
    last_rrsp_payload = rrsp_payload;
    host_rrsp_ready <= ($urandom_range(99) < rrsp_ready_percent);

    // WRITE RESPONSES
    if (armed && last_wrsp_stalled && mrst_n && (!host_wrsp_valid || wrsp_payload != last_wrsp_payload))
      tb_fail("host_wrsp offer withdrawn or changed before its transfer");
    if (armed && host_wrsp_valid && host_wrsp_ready)
      board.write_response(host_wrsp_id, host_wrsp_err);
    last_wrsp_stalled = host_wrsp_valid && !host_wrsp_ready;
    last_wrsp_payload = wrsp_payload;
    host_wrsp_ready <= ($urandom_range(99) < wrsp_ready_percent);
  end

  initial begin
    host_wreq_valid = 0;
    host_wreq_addr = 0;
    host_wreq_id = 0;
    host_wreq_last = 0;
    host_wreq_data = 0;
    host_wreq_strb = 0;
    host_wreq_tag = 0;
    host_wreq_key = 0;
    host_wreq_dir = 0;
    host_wrsp_ready = 0;
    host_rreq_valid = 0;
    host_rreq_addr = 0;
    host_rreq_id = 0;
    host_rrsp_ready = 0;
  end

endmodule
