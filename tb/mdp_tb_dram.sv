module mdp_tb_dram
  import mdp_ref_pkg::*;
  import mdp_tb_pkg::*;
(
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         in_reset,         // the block's mclk reset has taken hold

  input  logic         sch_req_valid,
  output logic         sch_req_ready,
  input  logic         sch_req_write,
  input  logic [31:0]  sch_req_addr,
  input  logic [5:0]   sch_req_tag,
  output logic         sch_cmd_valid,
  output logic         sch_cmd_write,
  output logic [5:0]   sch_cmd_tag,

  output logic [319:0] dfi_rddata,
  output logic         dfi_rddata_valid,
  input  logic [319:0] dfi_wrdata,
  input  logic         dfi_wrdata_en
);

  localparam int WRITE_LEAD = 5;

  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [5:0]  tag;
    int          serial;
    longint      arrival;
  } request_t;

  typedef struct {
    longint      e0;
    logic [31:0] addr;
    fault_t      fault;
    int          late;
  } burst_t;

  typedef struct {
    logic [31:0] addr;
    logic [5:0]  tag;
    int          serial;
  } issued_t;

  typedef struct {
    longint      w0;
    logic [31:0] addr;
    logic [5:0]  tag;
    logic [319:0] first;
  } write_t;

  // SETTINGS
  int          ready_percent = 100;
  int          gap_min = 2;
  int          gap_max = 2;
  int          latency_min = 20;
  int          latency_max = 20;
  bit          oldest_first = 0;
  bit          hold_requests = 0;     // accept but never issue
  int          tracked_lines = 48;
  bit          failed_valid = 0;
  int          failed_device = 0;
  fault_t      fault_q[$];              // next reads of any line
  int          fault_late_q[$];
  fault_t      fault_line [logic [31:0]][$];
  int          fault_line_late [logic [31:0]][$];
  ref_burst_t  flip [logic [31:0]][$];
  int          stray_requests = 0;
  int          flood = 0;               // stray halves in consecutive cycles
  int          stray_command_percent = 0;   // commands for tags with no request of that direction
  int          stray_commands = 0;
  bit          write_on_first_half = 0;     // hold writes for the cycle of a read's first half
  logic [31:0] first_half_lines[$];         // reads whose first half met a write command
  bit          stall_armed = 0;             // drop sch_req_ready around the E0 of stall_line
  logic [31:0] stall_line = '0;
  int          stall_from = 0;              // first and last low cycle, counted from that E0
  int          stall_to = 0;
  longint      stall_e0 = -1;
  longint      offer_start = -1;            // first cycle of the request now on sch_req
  longint      last_transfer = -100;
  longint      last_transfer_offer = -1;

  // STATE
  request_t    held[$];
  burst_t      bursts[$];
  issued_t     read_order[$];         // the block's view: reads commanded, not yet paired
  write_t      writes[$];
  bit          drive_valid [longint];
  logic [319:0] drive_data [longint];
  longint      next_free = 0;
  longint      last_command = -100;
  longint      last_read_command = -100;
  longint      last_stray = -100;
  int          reads_in_flight = 0;
  longint      command_times[$];        // cycles of the timed commands
  bit          time_commands = 0;
  bit          time_writes = 0;         // time write commands, else read commands
  int          read_commands [logic [31:0]];   // read commands per line

  // pairing
  bit          half_open = 0;
  issued_t     open_read;
  logic [319:0] open_first;
  longint      open_e0 = 0;
  int          idle_valid = 0;

  function automatic int pick(int low, int high);
    return (high <= low) ? low : low + int'($urandom_range(high - low));
  endfunction

  function automatic bit busy_tag_or_line(logic [5:0] tag, logic [31:0] addr);
    foreach (held[i])
      if (held[i].tag == tag || held[i].addr == addr)
        return 1;
    foreach (read_order[i])
      if (read_order[i].tag == tag)
        return 1;
    if (half_open && open_read.tag == tag)
      return 1;
    return 0;
  endfunction

  // No request of this direction held for the tag, and nothing of it in flight.
  function automatic bit tag_unclaimed(logic [5:0] tag, bit write);
    foreach (held[i])
      if (held[i].tag == tag && held[i].write == write)
        return 0;
    foreach (read_order[i])
      if (read_order[i].tag == tag)
        return 0;
    foreach (writes[i])
      if (writes[i].tag == tag)
        return 0;
    return !(half_open && open_read.tag == tag);
  endfunction

  function automatic bit idle();
    return held.size() == 0 && reads_in_flight == 0 && writes.size() == 0 && bursts.size() == 0 &&
           !half_open && read_order.size() == 0 && stray_requests == 0 && flood == 0;
  endfunction

  function automatic void add_flip(logic [31:0] addr, ref_burst_t pattern);
    flip[addr].push_back(pattern);
  endfunction

  function automatic void add_fault(logic [31:0] addr, fault_t fault, int late);
    fault_line[addr].push_back(fault);
    fault_line_late[addr].push_back(late);
  endfunction

  function automatic void add_next_fault(fault_t fault, int late);
    fault_q.push_back(fault);
    fault_late_q.push_back(late);
  endfunction

  // With write_on_first_half a write goes only in the cycle of a read's first half, and a
  // read waits rather than take the command slot just before that cycle. A write is let
  // go alone when no read is near to pair it with.
  function automatic int choose(longint next);
    int write_index = -1;
    int read_index = -1;
    bit half_now;
    bit half_soon = 0;
    if (!write_on_first_half)
      return oldest_first ? 0 : int'($urandom_range(held.size() - 1));
    foreach (held[i]) begin
      if (held[i].write && write_index < 0)
        write_index = i;
      if (!held[i].write && read_index < 0)
        read_index = i;
    end
    half_now = bursts.size() != 0 && bursts[0].e0 == next && bursts[0].fault != FAULT_DROP_FIRST;
    foreach (bursts[i])
      if (bursts[i].e0 > next && bursts[i].e0 < next + gap_max)
        half_soon = 1;
    if (write_index >= 0 && half_now)
      return write_index;
    if (write_index >= 0 && read_index < 0 && bursts.size() == 0 && next - held[write_index].arrival > 32)
      return write_index;
    if (read_index >= 0 && !(write_index >= 0 && half_soon))
      return read_index;
    return -1;
  endfunction

  task automatic discard_requests();
    held.delete();
  endtask

  // A read is finished in the block's view: tell the scoreboard.
  function automatic void finish_read(issued_t read, logic [319:0] first, logic [319:0] second, bit complete,
                                      longint e0);
    tb_event e = new;
    ref_burst_t burst = ref_burst_from_halves(first, second);
    e.kind = EV_RDATA;
    e.addr = read.addr;
    e.slot = read.tag;
    e.burst = burst;
    e.complete = complete;
    e.e0 = e0;
    e.stored = board.stored_burst(read.addr);
    if (read.serial >= 0 && read.serial < board.read_req_e0.size())
      board.read_req_e0[read.serial] = e0;
    if (complete) begin
      int desc = board.desc_of(read.addr);
      if (board.lines.exists(read.addr) && board.lines[read.addr].hyps.size() != 0 &&
          board.lines[read.addr].hyps[0].active != null)
        desc = board.lines[read.addr].hyps[0].active_desc;
      if (board.mark_valid || !ref_syndromes_zero(ref_syndromes(burst), board.descs[desc].rcode)) begin
        board.correction_arrival(e0);
        if (board.lines.exists(read.addr) && board.lines[read.addr].hyps.size() != 0 &&
            board.lines[read.addr].hyps[0].active != null && board.lines[read.addr].hyps[0].active.source == SRC_READ)
          board.host_correction(read.addr, e0);
      end
    end else begin
      board.dfi_drop();
    end
    board.line_event(read.addr, e);
  endfunction

  always @(posedge mclk) begin
    automatic longint now = cycle;          // the cycle whose values are sampled here
    automatic longint next = cycle + 1;     // the cycle driven from here
    automatic int     index = -1;

    // REQUESTS
    if (armed && sch_req_valid && sch_req_ready) begin
      if (!mrst_n || in_reset) begin
        // discarded, as the scheduler does while the block is in reset
      end else begin
        automatic tb_event e = new;
        automatic longint offer = offer_start < 0 ? now : offer_start;
        request_t request;
        if (sch_req_tag >= tracked_lines)
          tb_fail($sformatf("sch_req tag %0d beyond the tracked lines", sch_req_tag));
        if (busy_tag_or_line(sch_req_tag, sch_req_addr))
          tb_fail($sformatf("sch_req for line %h tag %0d while that line or slot is still at the scheduler",
                            sch_req_addr, sch_req_tag));
        request.write = sch_req_write;
        request.addr = sch_req_addr;
        request.tag = sch_req_tag;
        request.serial = -1;
        request.arrival = now;
        if (!sch_req_write) begin
          request.serial = board.read_req_time.size();
          board.read_req_time.push_back(now);
          board.read_req_e0.push_back(-1);
          board.read_req_offer.push_back(offer);
          board.read_req_follows.push_back(offer == last_transfer + 1 ? last_transfer_offer : -1);
        end
        held.push_back(request);
        e.kind = sch_req_write ? EV_REQ_WRITE : EV_REQ_READ;
        e.addr = sch_req_addr;
        e.slot = sch_req_tag;
        board.line_event(sch_req_addr, e);
      end
    end
    if (!mrst_n)
      discard_requests();

    // OFFER TIMES
    // A request offered in the cycle after a transfer may have waited in the block's spare
    // register, so the offer time of the request it followed is kept with it.
    if (sch_req_valid && sch_req_ready) begin
      last_transfer = now;
      last_transfer_offer = offer_start < 0 ? now : offer_start;
    end
    if (!sch_req_valid || sch_req_ready || !mrst_n)
      offer_start = -1;
    if (sch_req_valid && !sch_req_ready && offer_start < 0)
      offer_start = now;

    // WRITE DATA
    if (in_reset || !armed) begin
      writes.delete();
    end else begin
      automatic bit expected = 0;
      foreach (writes[i]) begin
        if (now == writes[i].w0 + WRITE_LEAD || now == writes[i].w0 + WRITE_LEAD + 1) begin
          expected = 1;
          if (!dfi_wrdata_en && mrst_n)
            tb_fail($sformatf("dfi_wrdata_en low in W%0d of the write to line %h", now - writes[i].w0, writes[i].addr));
        end
      end
      if (dfi_wrdata_en && !expected)
        tb_fail("dfi_wrdata_en high with no write command WRITE_LEAD cycles before");
      if (writes.size() != 0 && now == writes[0].w0 + WRITE_LEAD)
        writes[0].first = dfi_wrdata;
      if (writes.size() != 0 && now == writes[0].w0 + WRITE_LEAD + 1) begin
        automatic write_t done = writes.pop_front();
        if (dfi_wrdata_en) begin
          automatic tb_event e = new;
          e.kind = EV_WDATA;
          e.addr = done.addr;
          e.burst = ref_burst_from_halves(done.first, dfi_wrdata);
          board.dram[done.addr] = e.burst;
          board.line_event(done.addr, e);
        end
      end
    end

    // PAIRING OF READ HALVES, AS THE BLOCK DOES IT
    if (in_reset || !armed) begin
      half_open = 0;
      read_order.delete();
      idle_valid = 0;
    end else begin
      if (half_open) begin
        half_open = 0;
        finish_read(open_read, open_first, dfi_rddata, dfi_rddata_valid, open_e0);
      end else if (dfi_rddata_valid) begin
        if (read_order.size() == 0) begin
          board.dfi_drop();
        end else begin
          open_read = read_order.pop_front();
          open_first = dfi_rddata;
          open_e0 = now;
          half_open = 1;
        end
      end
      idle_valid = dfi_rddata_valid ? 0 : idle_valid + 1;

      // end of a retry drain: reads still without data end incomplete
      if (!half_open && read_order.size() != 0 && idle_valid >= 2 && now - last_read_command >= 64 &&
          reads_in_flight == 0) begin
        automatic bit requests_waiting = 0;
        foreach (held[i])
          if (!held[i].write)
            requests_waiting = 1;
        if (!requests_waiting)
          while (read_order.size() != 0)
            finish_read(read_order.pop_front(), '0, '0, 0, now);
      end
    end

    // COMMANDS
    sch_cmd_valid <= 0;
    sch_cmd_write <= 0;
    sch_cmd_tag <= 0;
    if (mrst_n && !in_reset && !hold_requests && held.size() != 0 && next - last_command >= pick(gap_min, gap_max) &&
        next - last_stray > 3 && stray_requests == 0 && flood == 0)
      index = choose(next);
    if (index >= 0) begin
      automatic request_t request = held[index];
      held.delete(index);
      sch_cmd_valid <= 1;
      sch_cmd_write <= request.write;
      sch_cmd_tag <= request.tag;
      last_command = next;
      if (time_commands && request.write == time_writes)
        command_times.push_back(next);
      if (request.write) begin
        automatic tb_event e = new;
        write_t pending;
        pending.w0 = next;
        pending.addr = request.addr;
        pending.tag = request.tag;
        pending.first = '0;
        writes.push_back(pending);
        if (bursts.size() != 0 && bursts[0].e0 == next && bursts[0].fault != FAULT_DROP_FIRST)
          first_half_lines.push_back(bursts[0].addr);
        e.kind = EV_WCMD;
        e.addr = request.addr;
        e.slot = request.tag;
        board.line_event(request.addr, e);
      end else begin
        issued_t read;
        burst_t burst;
        read.addr = request.addr;
        read.tag = request.tag;
        read_commands[request.addr]++;
        read.serial = request.serial;
        read_order.push_back(read);
        last_read_command = next;
        burst.e0 = next + pick(latency_min, latency_max);
        if (burst.e0 < next_free)
          burst.e0 = next_free;
        burst.addr = request.addr;
        burst.fault = FAULT_NONE;
        burst.late = 0;
        if (fault_line.exists(request.addr) && fault_line[request.addr].size() != 0) begin
          burst.fault = fault_line[request.addr].pop_front();
          burst.late = fault_line_late[request.addr].pop_front();
        end else if (fault_q.size() != 0) begin
          burst.fault = fault_q.pop_front();
          burst.late = fault_late_q.pop_front();
        end
        next_free = burst.e0 + 2 + burst.late;
        if (stall_armed && request.addr == stall_line) begin
          stall_armed = 0;
          stall_e0 = burst.e0;
        end
        bursts.push_back(burst);
        reads_in_flight++;
      end
    end else if (mrst_n && !in_reset && stray_command_percent != 0 && next - last_command >= 2 &&
                 $urandom_range(99) < stray_command_percent) begin
      automatic bit write = 1'($urandom_range(1));
      automatic logic [5:0] tag = 6'($urandom_range(tracked_lines - 1));
      if (tag_unclaimed(tag, write)) begin
        sch_cmd_valid <= 1;
        sch_cmd_write <= write;
        sch_cmd_tag <= tag;
        last_command = next;
        stray_commands++;
      end
    end

    // READ DATA
    if (bursts.size() != 0 && bursts[0].e0 == next) begin
      automatic burst_t burst = bursts.pop_front();
      automatic ref_burst_t data = board.stored_burst(burst.addr);
      if (flip.exists(burst.addr) && flip[burst.addr].size() != 0) begin
        data ^= flip[burst.addr].pop_front();
        if (trace)
          $display("TRACE %0d line %h read with an injected error", next, burst.addr);
      end
      if (failed_valid)
        data = ref_corrupt_device(data, failed_device);
      if (burst.fault != FAULT_DROP_FIRST) begin
        drive_valid[next] = 1;
        drive_data[next] = ref_dfi_half(data, 0);
      end
      if (burst.fault == FAULT_NONE || burst.fault == FAULT_DROP_FIRST) begin
        drive_valid[next + 1] = 1;
        drive_data[next + 1] = ref_dfi_half(data, 1);
      end else if (burst.fault == FAULT_LATE_SECOND) begin
        drive_valid[next + 1 + burst.late] = 1;
        drive_data[next + 1 + burst.late] = ref_dfi_half(data, 1);
      end
    end
    if (stray_requests != 0 && reads_in_flight == 0 && read_order.size() == 0 && !half_open &&
        next - last_command > 3 && bursts.size() == 0) begin
      drive_valid[next] = 1;
      drive_data[next] = {10{$urandom()}};
      stray_requests--;
      last_stray = next;
    end
    if (flood != 0 && held.size() == 0 && reads_in_flight == 0 && read_order.size() == 0 && !half_open &&
        bursts.size() == 0 && next - last_command > 3) begin
      drive_valid[next] = 1;
      drive_data[next] = {10{$urandom()}};
      flood--;
      last_stray = next;
    end
    if (drive_valid.exists(next)) begin
      dfi_rddata_valid <= 1;
      dfi_rddata <= drive_data[next];
      drive_valid.delete(next);
      drive_data.delete(next);
    end else begin
      dfi_rddata_valid <= 0;
      dfi_rddata <= {10{$urandom()}};
    end
    reads_in_flight = bursts.size();
    foreach (drive_valid[c])
      if (c >= next)
        reads_in_flight++;

    // READY
    sch_req_ready <= ($urandom_range(99) < ready_percent) &&
                     !(stall_e0 >= 0 && next >= stall_e0 + stall_from && next <= stall_e0 + stall_to);
  end

  initial begin
    sch_req_ready = 0;
    sch_cmd_valid = 0;
    sch_cmd_write = 0;
    sch_cmd_tag = 0;
    dfi_rddata = '0;
    dfi_rddata_valid = 0;
  end

endmodule
