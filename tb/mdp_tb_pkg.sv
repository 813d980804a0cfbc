package mdp_tb_pkg;

  import mdp_ref_pkg::*;

  // SOURCES AND PHASES
  typedef enum int {SRC_READ, SRC_WRITE, SRC_TAG, SRC_KEY, SRC_DIR, SRC_SWEEP} source_t;
  typedef enum int {PH_READ, PH_WRITE_REQ, PH_WRITE_CMD} phase_t;
  typedef enum int {FAULT_NONE, FAULT_DROP_SECOND, FAULT_DROP_FIRST, FAULT_LATE_SECOND} fault_t;
  typedef enum int {EV_REQ_READ, EV_REQ_WRITE, EV_RDATA, EV_WCMD, EV_WDATA, EV_HRSP, EV_WRSP} event_kind_t;

  localparam int HISTORY = 8192;
  localparam int MAX_HYPOTHESES = 96;

  // CYCLE COUNT
  // Advanced on the falling edge of mclk, so that a block sampling on the
  // rising edge sees the number of the cycle whose values it samples.
  longint cycle = 0;

  // Outputs are judged only once each domain's reset has taken hold.
  bit armed = 0;
  bit cfg_armed = 0;

  // HOST PORT HISTORY
  bit rrsp_ready_hist [HISTORY];
  bit rrsp_beat_hist [HISTORY];

  // REPORTING
  bit    trace = 0;
  string case_name = "setup";
  string case_first = "";
  int case_errors = 0;
  int total_errors = 0;
  int printed_errors = 0;

  // Kept in a class so that each call stays a call and is not expanded in place.
  class tb_report;
    static function void fail(string message);
      if (case_errors == 0)
        case_first = message;
      case_errors++;
      total_errors++;
      if (printed_errors < 60) begin
        printed_errors++;
        $display("ERROR cycle %0d [%s] %s", cycle, case_name, message);
      end
    endfunction
  endclass

  function automatic void tb_fail(string message);
    tb_report::fail(message);
  endfunction

  function automatic string source_name(source_t source);
    case (source)
      SRC_READ:  return "host read";
      SRC_WRITE: return "host write";
      SRC_TAG:   return "tag update";
      SRC_KEY:   return "key update";
      SRC_DIR:   return "dir update";
      default:   return "sweep step";
    endcase
  endfunction

  function automatic bit is_client(source_t source);
    return source == SRC_TAG || source == SRC_KEY || source == SRC_DIR;
  endfunction

  function automatic string burst_difference(ref_burst_t got, ref_burst_t want);
    string text = "";
    int shown = 0;
    for (int d = 0; d < 10; d++)
      for (int p = 0; p < 8; p++)
        if (ref_symbol(got, d, p) != ref_symbol(want, d, p) && shown < 4) begin
          text = {text, $sformatf(" (%0d,%0d) %h/%h", d, p, ref_symbol(got, d, p), ref_symbol(want, d, p))};
          shown++;
        end
    return text;
  endfunction

  // REQUEST
  class tb_op;
    int          serial;
    source_t     source;
    longint      accept;
    longint      mark = -1;
    logic [31:0] addr;
    logic [7:0]  id;
    bit          full;
    ref_line_t   data;
    logic [63:0] strobe;
    logic [15:0] tag;
    logic [15:0] key;
    logic [31:0] dir;
    int          old_desc;
    int          new_desc;

    function string name();
      return $sformatf("%s #%0d (id %h, accepted %0d)", source_name(source), serial, id, accept);
    endfunction
  endclass

  // EXPECTED RESPONSE
  class tb_rsp;
    tb_op        op;
    bit          err;
    logic [1:0]  status;
    bit          complete;
    ref_line_t   line;
    logic [15:0] tag;
    logic [15:0] key;
    logic [31:0] dir;
    longint      e0;
  endclass

  // OBSERVED EVENT ON ONE LINE
  class tb_event;
    event_kind_t kind;
    logic [31:0] addr;
    int          slot;
    ref_burst_t  burst;
    ref_burst_t  stored;
    bit          complete;
    longint      e0;
    logic [7:0]  id;
    bit          err;
    logic [1:0]  status;
    ref_line_t   line;
    logic [15:0] tag;
    logic [15:0] key;
    logic [31:0] dir;
  endclass

  // ONE ORDER OF A LINE'S REQUESTS
  class tb_hyp;
    logic [31:0] addr;
    tb_op       pending[$];
    tb_op       active;
    phase_t     phase;
    int         attempt;
    bit         requested;
    bit         first_final;
    int         active_desc;
    tb_op       folded[$];
    int         deferred[$];
    bit         drop_open;
    ref_burst_t stored;
    ref_burst_t want_write;
    ref_burst_t wdata_q[$];
    tb_rsp      rsp_q[$];
    tb_rsp      wrsp_q[$];
    int         slot;
    int         cnt_corrected;
    int         cnt_uncorrectable;
    int         cnt_field_drop;
    int         cnt_merge_drop;
    logic [127:0] captures[$];
    string      why;

    function tb_hyp clone();
      tb_hyp copy = new;
      copy.addr = addr;
      copy.pending = pending;
      copy.active = active;
      copy.phase = phase;
      copy.attempt = attempt;
      copy.requested = requested;
      copy.first_final = first_final;
      copy.active_desc = active_desc;
      copy.folded = folded;
      copy.deferred = deferred;
      copy.drop_open = drop_open;
      copy.stored = stored;
      copy.want_write = want_write;
      copy.wdata_q = wdata_q;
      copy.rsp_q = rsp_q;
      copy.wrsp_q = wrsp_q;
      copy.slot = slot;
      copy.cnt_corrected = cnt_corrected;
      copy.cnt_uncorrectable = cnt_uncorrectable;
      copy.cnt_field_drop = cnt_field_drop;
      copy.cnt_merge_drop = cnt_merge_drop;
      copy.captures = captures;
      return copy;
    endfunction

    function bit final_state();
      return pending.size() == 0 && active == null && wdata_q.size() == 0 &&
             rsp_q.size() == 0 && wrsp_q.size() == 0;
    endfunction

    function string signature();
      string text = $sformatf("%0d/%0d/%0d/%0d/%0d/%0d/", active == null ? -1 : active.serial,
                              phase, attempt, requested, drop_open, slot);
      foreach (pending[i])
        text = {text, $sformatf("%0d,", pending[i].serial)};
      text = {text, "/"};
      foreach (folded[i])
        text = {text, $sformatf("%0d,", folded[i].serial)};
      text = {text, "/"};
      foreach (deferred[i])
        text = {text, $sformatf("%0d,", deferred[i])};
      text = {text, $sformatf("/%0d/%0d/%0d/%h", wdata_q.size(), rsp_q.size(), wrsp_q.size(), stored)};
      return text;
    endfunction

    function string describe();
      tb_op op = active;
      if (op == null)
        return $sformatf("idle, %0d waiting", pending.size());
      return $sformatf("%s in phase %0d attempt %0d, %0d waiting", op.name(), phase, attempt, pending.size());
    endfunction
  endclass

  // LINE
  class tb_line;
    logic [31:0] addr;
    tb_hyp       hyps[$];
    tb_op        reads_open[$];
    bit          broken;
  endclass

  // SCOREBOARD
  class tb_board;
    ref_desc_t   descs [8];
    int          region_desc [256];
    bit          mark_valid = 0;
    logic [3:0]  mark_device;
    tb_line      lines [logic [31:0]];
    ref_burst_t  dram [logic [31:0]];
    tb_event     last_read [logic [31:0]];
    int          serial = 0;

    tb_op        writes_open [int];
    tb_op        updates_open[$];
    longint      host_reads_open = 0;

    int          cnt_corrected = 0;
    int          cnt_uncorrectable = 0;
    int          cnt_field_drop = 0;
    int          cnt_dfi_drop = 0;
    int          cnt_merge_drop = 0;
    logic [6:0]  irq_expect = 0;           // bits set by counted events since their last clear
    logic [127:0] captures[$];

    // capture log as the bench knows it
    logic [1:0]  cap_ctrl = 2'b11;
    bit          cap_frozen = 0;
    bit          cap_known = 1;           // frozen bit and entry count are certain
    int          cap_count = 0;           // entries written since the last unfreeze

    // latency figures and the buffered-read bound
    int          latency_max = -1;
    int          latency_count = 0;
    longint      correction_finish = 0;
    longint      correction_arrivals[$];
    longint      correction_finishes[$];
    longint      read_req_time[$];
    longint      read_req_e0[$];
    longint      read_req_offer[$];       // first cycle of the sch_req offer
    longint      read_req_follows[$];     // offer time of the request transferred just before, or -1
    longint      buffered_sent[$];
    longint      host_fix_e0[$];          // host reads that need correction
    logic [31:0] host_fix_addr[$];
    longint      host_fix_offer[$];
    int          bound_checked = 0;
    int          case_bound_checked = 0;
    longint      case_margin = 0;         // least margin to the bound in the case

    // sweep
    bit          sweep_active = 0;
    int          sweep_region = 0;
    int          sweep_start = 0;
    int          sweep_old = 0;
    int          sweep_new = 0;
    tb_op        sweep_ops[$];

    function new();
      reset_state();
    endfunction

    // Reset state of the mclk domain as the bench knows it.
    function void reset_state();
      foreach (descs[i])
        descs[i] = '0;
      foreach (region_desc[i])
        region_desc[i] = 0;
      mark_valid = 0;
      mark_device = 0;
      sweep_active = 0;
      sweep_ops.delete();
      cap_ctrl = 2'b11;
      cap_frozen = 0;
      cap_known = 1;
      cap_count = 0;
    endfunction

    // CAPTURE LOG STATE
    function void capture_command(logic [1:0] command);
      if (command[1]) begin
        cap_frozen = 0;
        cap_known = 1;
        cap_count = 0;
      end else if (command[0] && !cap_frozen) begin
        cap_frozen = 1;
        irq_expect[1] = 1;
      end
    endfunction

    // Final results of one drain wait. A status 3 that freezes the log leaves
    // the count open, because the order of the others around it is not known.
    function void capture_results(logic [127:0] entries[$]);
      bit uncorrectable = 0;
      foreach (entries[i])
        if (entries[i][41:40] == REF_STATUS_UNCORRECTABLE)
          uncorrectable = 1;
      if (entries.size() == 0 || cap_frozen)
        return;
      if (!cap_ctrl[0]) begin
        if (uncorrectable && cap_ctrl[1])
          cap_known = 0;
        return;
      end
      if (uncorrectable && cap_ctrl[1]) begin
        cap_frozen = 1;
        irq_expect[1] = 1;
        if (entries.size() == 1)
          cap_count++;
        else
          cap_known = 0;
      end else begin
        cap_count += entries.size();
      end
    endfunction

    function int desc_of(logic [31:0] addr);
      return region_desc[addr[31:24]];
    endfunction

    // Under Verilator both arms of a wide conditional are evaluated, and reading a missing key adds an
    // element with the array's default, which is random under +verilator+rand+reset. The DRAM
    // contents are therefore read only under an if.
    function ref_burst_t stored_burst(logic [31:0] addr);
      if (dram.exists(addr))
        return dram[addr];
      return '0;
    endfunction

    function tb_line get_line(logic [31:0] addr);
      if (!lines.exists(addr)) begin
        tb_line line = new;
        tb_hyp hyp = new;
        line.addr = addr;
        hyp.addr = addr;
        hyp.stored = stored_burst(addr);
        line.hyps.push_back(hyp);
        lines[addr] = line;
      end
      return lines[addr];
    endfunction

    function bit line_idle(logic [31:0] addr);
      tb_line line;
      if (!lines.exists(addr))
        return 1;
      line = lines[addr];
      foreach (line.hyps[i])
        if (!line.hyps[i].final_state())
          return 0;
      return line.reads_open.size() == 0;
    endfunction

    // STIMULUS
    function ref_line_t random_line();
      ref_line_t line;
      for (int i = 0; i < 16; i++)
        line[32*i +: 32] = $urandom();
      return line;
    endfunction

    function logic [63:0] random_strobe();
      logic [63:0] strobe = {$urandom(), $urandom()};
      case ($urandom_range(5))
        0: strobe = '0;
        1: strobe = 64'h0000_0000_FFFF_FFFF;
        2: strobe = 64'h00FF_0000_0000_FF00;
        default: ;
      endcase
      if (strobe == '1)
        strobe[0] = 0;
      return strobe;
    endfunction

    function ref_burst_t symbol_error(int d, int p);
      return ref_symbol_xor('0, d, p, 8'(1 + $urandom_range(254)));
    endfunction

    // Random symbol errors in each codeword, none on one device if asked.
    function ref_burst_t error_pattern(int per_codeword, int avoid_device = -1);
      ref_burst_t pattern = '0;
      for (int c = 0; c < 2; c++) begin
        bit [39:0] used = '0;
        for (int n = 0; n < per_codeword; n++) begin
          int position;
          do
            position = $urandom_range(39);
          while (used[position] || position / 4 == avoid_device);
          used[position] = 1;
          pattern = ref_codeword_xor(pattern, c, position, 8'(1 + $urandom_range(254)));
        end
      end
      return pattern;
    endfunction

    // A pattern that the reference decodes as uncorrectable on this line, with
    // a given number of errors per codeword and none on one device if asked.
    function ref_burst_t uncorrectable_pattern(logic [31:0] addr, int per_codeword = -1, int avoid_device = -1);
      ref_desc_t desc = descs[desc_of(addr)];
      ref_burst_t stored = stored_burst(addr);
      int checks = ref_checks(desc.rcode);
      for (int tries = 0; tries < 100; tries++) begin
        int count = per_codeword > 0 ? per_codeword : checks / 2 + 1 + $urandom_range(1);
        ref_burst_t pattern = error_pattern(count, avoid_device);
        ref_read_t rd = ref_read(stored ^ pattern, desc.rcode, mark_valid, mark_device);
        if (rd.status == REF_STATUS_UNCORRECTABLE)
          return pattern;
      end
      tb_fail($sformatf("bench: no uncorrectable pattern found for line %h", addr));
      return error_pattern(checks + 2);
    endfunction

    function ref_burst_t correctable_pattern(logic [31:0] addr);
      ref_desc_t desc = descs[desc_of(addr)];
      return error_pattern(1 + $urandom_range(ref_checks(desc.rcode) / 2 - 1));
    endfunction

    // BACKDOOR
    function void preload(logic [31:0] addr, ref_line_t line, logic [15:0] tag, logic [15:0] key,
                          logic [31:0] dir);
      ref_desc_t desc = descs[desc_of(addr)];
      ref_meta_t meta = ref_fields_put('0, desc, tag, key, dir);
      store(addr, ref_encode(line, meta, desc.rcode));
    endfunction

    function void store(logic [31:0] addr, ref_burst_t burst);
      if (!line_idle(addr))
        tb_fail($sformatf("bench: line %h changed by the bench while requests are open", addr));
      dram[addr] = burst;
      if (lines.exists(addr)) begin
        tb_line line = lines[addr];
        line.broken = 0;
        foreach (line.hyps[i])
          line.hyps[i].stored = burst;
      end
    endfunction

    function void corrupt(logic [31:0] addr, ref_burst_t pattern);
      store(addr, stored_burst(addr) ^ pattern);
    endfunction

    // ORDER
    function bit ordered_before(tb_op earlier, tb_op later);
      if (earlier.source == later.source)
        return earlier.serial < later.serial;
      if (is_client(earlier.source) && is_client(later.source) && earlier.accept < later.accept)
        return 1;
      if (earlier.mark >= 0 && later.accept > earlier.mark)
        return 1;
      return 0;
    endfunction

    function void candidates(tb_hyp h, ref tb_op list[$]);
      list.delete();
      foreach (h.pending[i]) begin
        bit free = 1;
        foreach (h.pending[j])
          if (j != i && ordered_before(h.pending[j], h.pending[i]))
            free = 0;
        if (free)
          list.push_back(h.pending[i]);
      end
    endfunction

    function int layout(tb_hyp h, logic [31:0] addr);
      foreach (h.pending[i])
        if (h.pending[i].source == SRC_SWEEP)
          return h.pending[i].old_desc;
      return desc_of(addr);
    endfunction

    function bit field_present(source_t source, int desc);
      case (source)
        SRC_TAG: return descs[desc].tag_width != 0;
        SRC_KEY: return descs[desc].key_width != 0;
        default: return descs[desc].dir_width != 0;
      endcase
    endfunction

    function ref_meta_t put_update(ref_meta_t meta, tb_op op, int desc);
      ref_desc_t d = descs[desc];
      case (op.source)
        SRC_TAG: return ref_field_put(meta, int'(d.tag_offset), int'(d.tag_width), {16'h0, op.tag});
        SRC_KEY: return ref_field_put(meta, int'(d.key_offset), int'(d.key_width), {16'h0, op.key});
        default: return ref_field_put(meta, int'(d.dir_offset), int'(d.dir_width), op.dir);
      endcase
    endfunction

    function bit write_drops_field(tb_op op, int desc);
      ref_desc_t d = descs[desc];
      return (d.tag_width == 0 && op.tag != 0) || (d.key_width == 0 && op.key != 0) ||
             (d.dir_width == 0 && op.dir != 0);
    endfunction

    function bit is_deferred(tb_hyp h, tb_op op);
      foreach (h.deferred[i])
        if (h.deferred[i] == op.serial)
          return 1;
      return 0;
    endfunction

    function void remove_pending(tb_hyp h, tb_op op);
      foreach (h.pending[i])
        if (h.pending[i] == op) begin
          h.pending.delete(i);
          return;
        end
    endfunction

    // Client updates that a layout cannot hold make no DRAM access, so they are
    // taken here as silent steps. Around a sweep step such an update may also
    // wait for the new layout, which the deferred list keeps apart.
    function void expand(tb_hyp start, ref tb_hyp result[$]);
      tb_hyp work[$];
      result.delete();
      work.push_back(start);
      while (work.size() != 0) begin
        tb_hyp h = work.pop_front();
        tb_op list[$];
        tb_op silent = null;
        tb_op foldable = null;
        int desc = layout(h, h.addr);
        candidates(h, list);
        foreach (list[i])
          if (is_client(list[i].source) && !is_deferred(h, list[i])) begin
            if (!field_present(list[i].source, desc) && silent == null)
              silent = list[i];
            else if (field_present(list[i].source, desc) && h.drop_open && foldable == null)
              foldable = list[i];
          end
        if (silent != null) begin
          tb_hyp taken = h.clone();
          bit sweep_waits = 0;
          remove_pending(taken, silent);
          taken.cnt_field_drop++;
          work.push_back(taken);
          foreach (h.pending[i])
            if (h.pending[i].source == SRC_SWEEP && field_present(silent.source, h.pending[i].new_desc))
              sweep_waits = 1;
          if (sweep_waits) begin
            tb_hyp waiting = h.clone();
            waiting.deferred.push_back(silent.serial);
            work.push_back(waiting);
          end
        end else if (foldable != null) begin
          tb_hyp taken = h.clone();
          remove_pending(taken, foldable);
          work.push_back(taken);
          h.drop_open = 0;
          work.push_back(h);
        end else begin
          result.push_back(h);
        end
        if (work.size() + result.size() > 4 * MAX_HYPOTHESES)
          break;
      end
    endfunction

    function bit needs_read(tb_op op);
      return !(op.source == SRC_WRITE && op.full);
    endfunction

    function void activate(tb_hyp h, tb_op op, int slot);
      h.active_desc = layout(h, op.addr);
      remove_pending(h, op);
      h.active = op;
      h.attempt = 1;
      h.requested = 0;
      h.folded.delete();
      h.drop_open = 0;
      h.slot = slot;
      if (op.source == SRC_SWEEP)
        h.deferred.delete();
      if (needs_read(op)) begin
        h.phase = PH_READ;
      end else begin
        ref_desc_t d = descs[h.active_desc];
        ref_meta_t meta = ref_fields_put('0, d, op.tag, op.key, op.dir);
        h.want_write = ref_encode(op.data, meta, d.rcode);
        if (write_drops_field(op, h.active_desc))
          h.cnt_field_drop++;
        h.phase = PH_WRITE_CMD;
      end
    endfunction

    // One hypothesis takes one event; every order that fits is kept.
    function void step(tb_hyp h, tb_event e, ref tb_hyp next[$], ref string reason);
      tb_op list[$];
      case (e.kind)
        EV_REQ_READ: begin
          if (h.active != null) begin
            if (h.phase == PH_READ && !h.requested && e.slot == h.slot) begin
              tb_hyp n = h.clone();
              n.requested = 1;
              n.slot = e.slot;
              next.push_back(n);
            end else begin
              reason = $sformatf("read request (slot %0d) while %s", e.slot, h.describe());
            end
          end else begin
            bit any = 0;
            candidates(h, list);
            foreach (list[i])
              if (needs_read(list[i]) && !is_deferred(h, list[i])) begin
                tb_hyp n = h.clone();
                activate(n, list[i], e.slot);
                n.requested = 1;
                next.push_back(n);
                any = 1;
              end
            if (!any)
              reason = $sformatf("read request with no request waiting for a read (%s)", h.describe());
          end
        end

        EV_REQ_WRITE: begin
          if (h.active != null) begin
            if (h.phase == PH_WRITE_REQ && e.slot == h.slot) begin
              if (is_client(h.active.source))
                fold_and_write(h, e, next);
              else begin
                tb_hyp n = h.clone();
                n.phase = PH_WRITE_CMD;
                next.push_back(n);
              end
            end else begin
              reason = $sformatf("write request (slot %0d) while %s", e.slot, h.describe());
            end
          end else begin
            bit any = 0;
            candidates(h, list);
            foreach (list[i])
              if (!needs_read(list[i])) begin
                tb_hyp n = h.clone();
                activate(n, list[i], e.slot);
                next.push_back(n);
                any = 1;
              end
            if (!any)
              reason = $sformatf("write request with no full write waiting (%s)", h.describe());
          end
        end

        EV_RDATA: begin
          if (h.active == null || h.phase != PH_READ || !h.requested)
            reason = $sformatf("read data with no read outstanding (%s)", h.describe());
          else if (e.stored != h.stored)
            reason = $sformatf("DRAM held other data than the ordered writes left:%s",
                               burst_difference(e.stored, h.stored));
          else
            read_done(h, e, next);
        end

        EV_WCMD: begin
          if (h.active == null || h.phase != PH_WRITE_CMD) begin
            reason = $sformatf("write command while %s", h.describe());
          end else begin
            tb_hyp n = h.clone();
            n.wdata_q.push_back(n.want_write);
            n.stored = n.want_write;
            if (n.active.source == SRC_WRITE) begin
              tb_rsp rsp = new;
              rsp.op = n.active;
              rsp.err = 0;
              n.wrsp_q.push_back(rsp);
            end
            n.active = null;
            next.push_back(n);
          end
        end

        EV_WDATA: begin
          if (h.wdata_q.size() == 0) begin
            reason = "write data with no write command";
          end else if (e.burst != h.wdata_q[0]) begin
            reason = $sformatf("write burst differs from the reference:%s (metadata %h, expected %h)",
                               burst_difference(e.burst, h.wdata_q[0]), ref_burst_meta(e.burst, REF_RCODE_R4),
                               ref_burst_meta(h.wdata_q[0], REF_RCODE_R4));
          end else begin
            tb_hyp n = h.clone();
            void'(n.wdata_q.pop_front());
            next.push_back(n);
          end
        end

        EV_HRSP: begin
          if (h.rsp_q.size() == 0) begin
            reason = $sformatf("read response (id %h) with no read finished (%s)", e.id, h.describe());
          end else begin
            tb_rsp want = h.rsp_q[0];
            string wrong = "";
            if (e.id != want.op.id)
              wrong = $sformatf("id %h, expected %h", e.id, want.op.id);
            else if (e.status != want.status)
              wrong = $sformatf("status %0d, expected %0d", e.status, want.status);
            else if (want.complete && e.line != want.line)
              wrong = $sformatf("data differs, first bytes %h, expected %h", e.line[63:0], want.line[63:0]);
            else if (want.complete && (e.tag != want.tag || e.key != want.key || e.dir != want.dir))
              wrong = $sformatf("fields %h/%h/%h, expected %h/%h/%h", e.tag, e.key, e.dir,
                                want.tag, want.key, want.dir);
            if (wrong != "") begin
              reason = $sformatf("read response %s", wrong);
            end else begin
              tb_hyp n = h.clone();
              void'(n.rsp_q.pop_front());
              next.push_back(n);
            end
          end
        end

        EV_WRSP: begin
          int found = -1;
          foreach (h.wrsp_q[i])
            if (found < 0 && h.wrsp_q[i].op.id == e.id)
              found = i;
          if (found < 0)
            reason = $sformatf("write response id %h before its write was sent or dropped (%s)", e.id, h.describe());
          else if (h.wrsp_q[found].err != e.err)
            reason = $sformatf("write response id %h err %0d, expected %0d", e.id, e.err, h.wrsp_q[found].err);
          else begin
            tb_hyp n = h.clone();
            n.wrsp_q.delete(found);
            next.push_back(n);
          end
        end
      endcase
    endfunction

    // Updates after a merge in the line's order may have been folded into it
    // until it asked for its write, so every prefix of them is tried.
    function void fold_and_write(tb_hyp h, tb_event e, ref tb_hyp next[$]);
      tb_hyp n = h.clone();
      forever begin
        tb_op list[$];
        tb_op fold = null;
        tb_op silent = null;
        tb_hyp written = n.clone();
        ref_desc_t d = descs[written.active_desc];
        ref_meta_t meta = ref_burst_meta(written.want_write, d.rcode);
        meta = put_update(meta, written.active, written.active_desc);
        foreach (written.folded[i])
          meta = put_update(meta, written.folded[i], written.active_desc);
        written.want_write = ref_encode(ref_burst_line(written.want_write), meta, d.rcode);
        written.phase = PH_WRITE_CMD;
        next.push_back(written);
        if (trace)
          $display("TRACE %0d line %h merge #%0d with %0d folded, metadata %h", cycle, written.addr,
                   written.active.serial, written.folded.size(), meta);

        candidates(n, list);
        foreach (list[i])
          if (silent == null && is_client(list[i].source) && !is_deferred(n, list[i]) &&
              !field_present(list[i].source, n.active_desc))
            silent = list[i];
        if (silent != null) begin
          // dropped at the tracker, so it does not stop the folds behind it
          remove_pending(n, silent);
          n.cnt_field_drop++;
          continue;
        end
        foreach (list[i])
          if (fold == null && is_client(list[i].source) && list[i].accept < cycle &&
              !is_deferred(n, list[i]) && field_present(list[i].source, n.active_desc))
            fold = list[i];
        if (fold == null)
          break;
        remove_pending(n, fold);
        n.folded.push_back(fold);
      end
    endfunction

    function void read_done(tb_hyp h, tb_event e, ref tb_hyp next[$]);
      tb_hyp n = h.clone();
      ref_desc_t d = descs[n.active_desc];
      ref_read_t rd;
      logic [1:0] status = REF_STATUS_UNCORRECTABLE;
      logic [1:0] source_code;
      logic [7:0] host_id = 0;
      ref_syndromes_t syndromes = '0;

      if (e.complete) begin
        rd = ref_read(e.burst, d.rcode, mark_valid, mark_device);
        status = rd.status;
        syndromes = ref_syndromes(e.burst);
      end
      if (n.attempt == 1 && status == REF_STATUS_UNCORRECTABLE) begin
        n.attempt = 2;
        n.requested = 0;
        next.push_back(n);
        return;
      end

      if (status == REF_STATUS_CORRECTED || status == REF_STATUS_NO_CHECK)
        n.cnt_corrected++;
      if (status == REF_STATUS_UNCORRECTABLE)
        n.cnt_uncorrectable++;
      case (n.active.source)
        SRC_READ:  begin source_code = REF_SOURCE_HOST_READ; host_id = n.active.id; end
        SRC_WRITE: begin source_code = REF_SOURCE_PARTIAL_WRITE; host_id = n.active.id; end
        SRC_SWEEP: source_code = REF_SOURCE_SWEEP;
        default:   source_code = REF_SOURCE_FIELD_MERGE;
      endcase
      n.captures.push_back(ref_capture_entry(n.active.addr, host_id, status, source_code, 3'(n.active_desc),
                                             mark_valid, mark_device, 6'(n.slot), syndromes));

      case (n.active.source)
        SRC_READ: begin
          tb_rsp rsp = new;
          rsp.op = n.active;
          rsp.status = status;
          rsp.complete = e.complete;
          rsp.e0 = e.e0;
          if (e.complete) begin
            rsp.line = rd.line;
            rsp.tag = ref_tag(rd.meta, d);
            rsp.key = ref_key(rd.meta, d);
            rsp.dir = ref_dir(rd.meta, d);
          end
          n.rsp_q.push_back(rsp);
          n.active = null;
        end

        SRC_WRITE: begin
          if (status == REF_STATUS_UNCORRECTABLE) begin
            tb_rsp rsp = new;
            rsp.op = n.active;
            rsp.err = 1;
            n.wrsp_q.push_back(rsp);
            n.cnt_merge_drop++;
            n.active = null;
          end else begin
            ref_line_t merged = ref_line_merge(rd.line, n.active.data, n.active.strobe);
            ref_meta_t meta = ref_fields_put(rd.meta, d, n.active.tag, n.active.key, n.active.dir);
            n.want_write = ref_encode(merged, meta, d.rcode);
            if (write_drops_field(n.active, n.active_desc))
              n.cnt_field_drop++;
            n.phase = PH_WRITE_REQ;
          end
        end

        SRC_SWEEP: begin
          ref_desc_t nd = descs[n.active.new_desc];
          if (status == REF_STATUS_UNCORRECTABLE)
            n.want_write = ref_poison(nd.rcode);
          else begin
            ref_meta_t meta = ref_fields_put('0, nd, ref_tag(rd.meta, d), ref_key(rd.meta, d), ref_dir(rd.meta, d));
            n.want_write = ref_encode(rd.line, meta, nd.rcode);
          end
          n.phase = PH_WRITE_REQ;
        end

        default: begin
          if (status == REF_STATUS_UNCORRECTABLE) begin
            n.cnt_merge_drop++;
            n.active = null;
            n.drop_open = 1;
          end else begin
            // the corrected line is kept here until the write request picks the folds
            n.want_write = ref_encode(rd.line, rd.meta, d.rcode);
            n.phase = PH_WRITE_REQ;
          end
        end
      endcase
      next.push_back(n);
    endfunction

    // EVENT DISPATCH
    function void line_event(logic [31:0] addr, tb_event e);
      tb_line line = get_line(addr);
      tb_hyp next[$];
      string reason = "";
      string seen[string];
      tb_hyp kept[$];

      if (trace)
        $display("TRACE %0d line %h %s slot %0d complete %0d id %h hypotheses %0d", cycle, addr, e.kind.name(), e.slot,
                 e.complete, e.id, line.hyps.size());
      if (line.broken)
        return;
      foreach (line.hyps[i]) begin
        tb_hyp expanded[$];
        expand(line.hyps[i], expanded);
        foreach (expanded[j])
          step(expanded[j], e, next, reason);
      end
      foreach (next[i]) begin
        string key = next[i].signature();
        if (!seen.exists(key)) begin
          seen[key] = "";
          kept.push_back(next[i]);
        end
      end
      if (kept.size() == 0) begin
        tb_fail($sformatf("line %h: %s", addr, reason));
        line.broken = 1;
        return;
      end
      if (kept.size() > MAX_HYPOTHESES) begin
        tb_fail($sformatf("line %h: bench cannot follow %0d possible orders", addr, kept.size()));
        line.broken = 1;
        return;
      end
      line.hyps = kept;
    endfunction

    // REQUESTS ACCEPTED AT THE PORTS
    function tb_op new_op(source_t source, logic [31:0] addr);
      tb_op op = new;
      op.serial = ++serial;
      op.source = source;
      op.addr = addr;
      op.accept = cycle;
      return op;
    endfunction

    function void add_op(tb_op op);
      tb_line line = get_line(op.addr);
      foreach (line.hyps[i])
        line.hyps[i].pending.push_back(op);
    endfunction

    function void host_read(logic [31:0] addr, logic [7:0] id);
      tb_op op = new_op(SRC_READ, addr);
      tb_line line = get_line(addr);
      op.id = id;
      add_op(op);
      line.reads_open.push_back(op);
      host_reads_open++;
    endfunction

    function void host_write(logic [31:0] addr, logic [7:0] id, ref_line_t data, logic [63:0] strobe,
                             logic [15:0] tag, logic [15:0] key, logic [31:0] dir);
      tb_op op = new_op(SRC_WRITE, addr);
      op.id = id;
      op.data = data;
      op.strobe = strobe;
      op.full = (strobe == '1);
      op.tag = tag;
      op.key = key;
      op.dir = dir;
      if (writes_open.exists(int'(id)))
        tb_fail($sformatf("bench: write id %h reused while open", id));
      writes_open[int'(id)] = op;
      add_op(op);
    endfunction

    function void client_update(int port, logic [31:0] addr, logic [31:0] value);
      tb_op op = new_op(source_t'(SRC_TAG + port), addr);
      op.tag = value[15:0];
      op.key = value[15:0];
      op.dir = value;
      updates_open.push_back(op);
      add_op(op);
    endfunction

    function void sweep_begin(int region, int start, int old_desc, int new_desc);
      sweep_active = 1;
      sweep_region = region;
      sweep_start = start;
      sweep_old = old_desc;
      sweep_new = new_desc;
      sweep_ops.delete();
      for (int offset = start; offset < 32'h100_0000; offset++) begin
        tb_op op = new_op(SRC_SWEEP, {8'(region), 24'(offset)});
        op.old_desc = old_desc;
        op.new_desc = new_desc;
        sweep_ops.push_back(op);
        add_op(op);
      end
      region_desc[region] = new_desc;
    endfunction

    // SWEEP_POINTER read as value: every step below it is allocated.
    function void sweep_pointer_seen(int value, longint when);
      foreach (sweep_ops[i])
        if (int'(sweep_ops[i].addr[23:0]) < value && sweep_ops[i].mark < 0)
          sweep_ops[i].mark = when;
    endfunction

    // MARKS
    function void read_offered(logic [31:0] addr, logic [7:0] id);
      tb_line line;
      if (!lines.exists(addr))
        return;
      line = lines[addr];
      foreach (line.reads_open[i])
        if (line.reads_open[i].id == id && line.reads_open[i].mark < 0) begin
          line.reads_open[i].mark = cycle;
          return;
        end
    endfunction

    function void update_done(int port);
      foreach (updates_open[i])
        if (updates_open[i].source == source_t'(SRC_TAG + port)) begin
          updates_open[i].mark = cycle;
          updates_open.delete(i);
          return;
        end
      tb_fail($sformatf("%s done pulse with no update open", source_name(source_t'(SRC_TAG + port))));
    endfunction

    // RESPONSES
    function void read_response(tb_event e, longint offer);
      tb_line line;
      tb_rsp want;
      last_read[e.addr] = e;
      if (!lines.exists(e.addr)) begin
        tb_fail($sformatf("read response for line %h id %h that was never read", e.addr, e.id));
        return;
      end
      line = lines[e.addr];
      if (line.reads_open.size() == 0) begin
        tb_fail($sformatf("read response for line %h id %h with no read open", line.addr, e.id));
        return;
      end
      void'(line.reads_open.pop_front());
      host_reads_open--;
      if (!line.broken && line.hyps.size() != 0 && line.hyps[0].rsp_q.size() != 0)
        want = line.hyps[0].rsp_q[0];
      line_event(line.addr, e);
      if (want != null && !line.broken)
        check_latency(want, e.status, offer);
    endfunction

    function void write_response(logic [7:0] id, bit err);
      tb_event e = new;
      tb_op op;
      if (!writes_open.exists(int'(id))) begin
        tb_fail($sformatf("write response id %h with no write open", id));
        return;
      end
      op = writes_open[int'(id)];
      op.mark = cycle;
      writes_open.delete(int'(id));
      e.kind = EV_WRSP;
      e.id = id;
      e.err = err;
      line_event(op.addr, e);
    endfunction

    // LATENCY AND THE BUFFERED-READ BOUND
    // The correction unit is modelled as a queue serving one line per 16
    // cycles, which gives the count of lines ahead of each read in the bound.
    function void correction_arrival(longint e0);
      longint finish = (correction_finish > e0 ? correction_finish : e0) + 16;
      correction_finish = finish;
      correction_arrivals.push_back(e0);
      correction_finishes.push_back(finish);
      while (correction_arrivals.size() > 256) begin
        void'(correction_arrivals.pop_front());
        void'(correction_finishes.pop_front());
      end
    endfunction

    function int lines_ahead(longint e0);
      int count = 0;
      foreach (correction_arrivals[i])
        if (correction_arrivals[i] < e0 && correction_finishes[i] > e0)
          count++;
      return count;
    endfunction

    function void host_correction(logic [31:0] addr, longint e0);
      host_fix_e0.push_back(e0);
      host_fix_addr.push_back(addr);
      host_fix_offer.push_back(-1);
      while (host_fix_e0.size() > 512) begin
        void'(host_fix_e0.pop_front());
        void'(host_fix_addr.pop_front());
        void'(host_fix_offer.pop_front());
      end
    endfunction

    // Host reads that need correction, reached E0 before e0 and were not offered by then.
    // An attempt that was retried counts until the final offer of its read.
    function int corrected_waiting(longint e0);
      int count = 0;
      foreach (host_fix_e0[i])
        if (host_fix_e0[i] < e0 && (host_fix_offer[i] < 0 || host_fix_offer[i] >= e0))
          count++;
      return count;
    endfunction

    function void check_latency(tb_rsp want, logic [1:0] status, longint offer);
      longint latency = offer - want.e0;
      int ready_low = 0;
      int other_beats = 0;
      longint bound = want.e0 + 11 + 16 * longint'(lines_ahead(want.e0) + 1);
      longint last_e0 = -1;
      int sent_ahead = 0;
      int beyond_table = corrected_waiting(want.e0) - 3;

      // E0(last): reads offered on sch_req by E5 of this read, and a read offered right
      // after the transfer of one of them. A read still outstanding at the offer has its
      // E0 later, so the bound holds.
      foreach (read_req_offer[i])
        if (read_req_offer[i] <= want.e0 + 5 || (read_req_follows[i] >= 0 && read_req_follows[i] <= want.e0 + 5))
          last_e0 = read_req_e0[i] < 0 ? offer : (read_req_e0[i] > last_e0 ? read_req_e0[i] : last_e0);
      if (last_e0 + 10 > bound)
        bound = last_e0 + 10;

      foreach (host_fix_e0[i])
        if (host_fix_addr[i] == want.op.addr && host_fix_e0[i] <= want.e0 && host_fix_offer[i] < 0)
          host_fix_offer[i] = offer;

      foreach (buffered_sent[i])
        if (buffered_sent[i] > want.e0 && buffered_sent[i] < offer)
          sent_ahead++;
      for (longint c = want.e0; c < offer; c++) begin
        int slot = int'(c % longint'(HISTORY));
        if (c <= offer - HISTORY)
          continue;
        if (!rrsp_ready_hist[slot])
          ready_low++;
        if (c >= want.e0 + 4 && rrsp_beat_hist[slot])
          other_beats++;
      end
      if (beyond_table > 0)
        bound += 16 * beyond_table;
      bound += 2 * sent_ahead + ready_low;
      bound_checked++;
      if (case_bound_checked == 0 || bound - offer < case_margin)
        case_margin = bound - offer;
      case_bound_checked++;
      if (offer > bound)
        tb_fail($sformatf("read of line %h id %h offered %0d cycles after E0, beyond the bound of %0d",
                          want.op.addr, want.op.id, latency, bound - want.e0));
      if (latency > 5)
        buffered_sent.push_back(offer);
      while (buffered_sent.size() > 512)
        void'(buffered_sent.pop_front());
      if (status == REF_STATUS_CLEAN && ready_low == 0 && other_beats == 0) begin
        latency_count++;
        if (latency > latency_max)
          latency_max = int'(latency);
        if (latency > 7)
          tb_fail($sformatf("no-error read of line %h took %0d cycles from E0 to beat 0 with the port free",
                            want.op.addr, latency));
      end
    endfunction

    // QUIESCENCE
    function bit all_final();
      if (host_reads_open != 0 || writes_open.size() != 0)
        return 0;
      if (updates_open.size() != 0)
        return 0;
      foreach (lines[addr]) begin
        tb_line line = lines[addr];
        bit any = 0;
        if (line.broken)
          continue;
        foreach (line.hyps[i])
          if (line.hyps[i].final_state())
            any = 1;
        if (!any)
          foreach (line.hyps[i]) begin
            tb_hyp expanded[$];
            expand(line.hyps[i], expanded);
            foreach (expanded[j])
              if (expanded[j].final_state())
                any = 1;
          end
        if (!any)
          return 0;
      end
      return 1;
    endfunction

    function string open_summary();
      string text = "";
      int shown = 0;
      if (host_reads_open != 0)
        text = {text, $sformatf(" %0d host reads without response;", host_reads_open)};
      if (writes_open.size() != 0)
        text = {text, $sformatf(" %0d host writes without response;", writes_open.size())};
      if (updates_open.size() != 0)
        text = {text, $sformatf(" %0d client updates without done;", updates_open.size())};
      foreach (lines[addr]) begin
        tb_line line = lines[addr];
        if (!line.broken && shown < 3) begin
          bit any = 0;
          foreach (line.hyps[i])
            if (line.hyps[i].final_state())
              any = 1;
          if (!any && line.hyps.size() != 0) begin
            text = {text, $sformatf(" line %h %s;", addr, line.hyps[0].describe())};
            shown++;
          end
        end
      end
      return text;
    endfunction

    // Keep the final orders of each line and take the counts of the first.
    function void settle();
      logic [127:0] settled[$];
      foreach (lines[addr]) begin
        tb_line line = lines[addr];
        tb_hyp kept[$];
        string seen[string];
        if (line.broken)
          continue;
        foreach (line.hyps[i]) begin
          tb_hyp expanded[$];
          expand(line.hyps[i], expanded);
          foreach (expanded[j])
            if (expanded[j].final_state() && !seen.exists(expanded[j].signature())) begin
              seen[expanded[j].signature()] = "";
              kept.push_back(expanded[j]);
            end
        end
        if (kept.size() == 0)
          continue;
        if (kept[0].cnt_uncorrectable != 0)
          irq_expect[0] = 1;
        if (kept[0].cnt_field_drop != 0)
          irq_expect[3] = 1;
        if (kept[0].cnt_merge_drop != 0)
          irq_expect[5] = 1;
        cnt_corrected += kept[0].cnt_corrected;
        cnt_uncorrectable += kept[0].cnt_uncorrectable;
        cnt_field_drop += kept[0].cnt_field_drop;
        cnt_merge_drop += kept[0].cnt_merge_drop;
        foreach (kept[0].captures[k]) begin
          captures.push_back(kept[0].captures[k]);
          settled.push_back(kept[0].captures[k]);
        end
        foreach (kept[i]) begin
          kept[i].cnt_corrected = 0;
          kept[i].cnt_uncorrectable = 0;
          kept[i].cnt_field_drop = 0;
          kept[i].cnt_merge_drop = 0;
          kept[i].captures.delete();
          kept[i].deferred.delete();
          kept[i].drop_open = 0;
        end
        line.hyps = kept;
      end
      capture_results(settled);
    endfunction

    function void clear_counts();
      cnt_corrected = 0;
      cnt_uncorrectable = 0;
      cnt_field_drop = 0;
      cnt_dfi_drop = 0;
      cnt_merge_drop = 0;
      captures.delete();
    endfunction

    // An mclk reset ends every request in flight. Lines with an open request
    // are left undefined in DRAM, so the bench loads them again before use.
    function void reset_flush(ref logic [31:0] undefined[$]);
      undefined.delete();
      foreach (lines[addr]) begin
        tb_line line = lines[addr];
        bit open = (line.reads_open.size() != 0) || line.broken;
        foreach (line.hyps[i])
          if (!line.hyps[i].final_state())
            open = 1;
        if (open)
          undefined.push_back(addr);
      end
      lines.delete();
      writes_open.delete();
      updates_open.delete();
      host_reads_open = 0;
      read_req_time.delete();
      read_req_e0.delete();
      read_req_offer.delete();
      read_req_follows.delete();
      buffered_sent.delete();
      host_fix_e0.delete();
      host_fix_addr.delete();
      host_fix_offer.delete();
      correction_arrivals.delete();
      correction_finishes.delete();
      reset_state();
      clear_counts();
      irq_expect = '0;
    endfunction

    function void dfi_drop();
      cnt_dfi_drop++;
      irq_expect[4] = 1;
    endfunction
  endclass

  tb_board board = new;

endpackage
