// Drain path: buffered lines leave corrected, to the host or merged into the write buffer.
module mdp_drain
  import mdp_pkg::*;
#(
  parameter int TRACKED_LINES = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // CONFIGURATION
  input  desc_t [7:0]              descriptors,
  input  logic                     mark_valid,
  input  logic [3:0]               mark_device,
  input  logic [TRACKED_LINES-1:0] retried,      // the slot's read is a second attempt

  // LINES FROM E4
  input  logic                     buffered_valid,
  input  logic [5:0]               buffered_slot,
  input  logic [1:0]               buffered_source,
  input  logic                     buffered_correct,
  input  logic                     buffered_failed,
  input  logic                     feed_direct,        // a host read pushed for the unit, known without the port state

  // CORRECTION UNIT
  output logic                     feed_read,          // syndrome row read for the correction unit
  output logic [5:0]               feed_slot,
  output logic                     req_valid,
  input  logic                     req_ready,
  output logic [5:0]               req_tag,
  output logic [127:0]             req_syn,
  output logic [1:0]               req_r,
  input  logic                     rsp_valid,
  output logic                     rsp_ready,
  input  logic [5:0]               rsp_tag,
  input  logic [3:0]               rsp_status,         // codeword c at [2c +: 2]
  input  logic [71:0]              rsp_position,       // codeword c, entry e at [36c + 6e +: 6]
  input  logic [95:0]              rsp_value,          // codeword c, entry e at [48c + 8e +: 8]

  // READ/MERGE BUFFER
  input  logic                     buffer_busy,        // E2 or E3 uses the macros this cycle
  input  logic                     meta_busy,          // E3 writes the third row this cycle
  output logic                     buffer_read,        // D0, three macros
  output logic [5:0]               buffer_slot,
  input  logic [255:0]             buffer_half0_rdata,
  input  logic [255:0]             buffer_half1_rdata,
  input  rmbuf_meta_t              buffer_meta_rdata,

  // WRITE BUFFER
  input  logic                     wbuf_busy,          // W1 or the line info read uses it this cycle
  input  logic                     beat_busy,          // host beats take it this cycle, D3 waits
  input  logic                     fold_busy,          // a merge value write is pending
  input  logic [TRACKED_LINES-1:0] info_queued,        // line info not yet written
  input  logic                     info_empty,
  input  logic [TRACKED_LINES-1:0] info_pushed,        // queued at this edge
  input  logic                     info_written,       // the queue's head is written now
  input  logic [5:0]               info_written_slot,
  output logic                     write_blocking,     // a line in D1 or D2 needs the write registers
  output logic                     hold_blocked,       // and holds back the next D0
  output logic                     wbuf_read,          // D0
  output logic                     wbuf_read_data,     // D0, the two data macros too
  output logic                     wbuf_write,         // three macros
  output logic                     write_waiting,      // D3 holds a line
  output logic [5:0]               wbuf_slot,
  input  logic [255:0]             wbuf_half0_rdata,
  input  logic [255:0]             wbuf_half1_rdata,
  input  wbuf_meta_t               wbuf_meta_rdata,
  output logic [255:0]             wbuf_half0_wdata,
  output logic [255:0]             wbuf_half1_wdata,
  output wbuf_meta_t               wbuf_meta_wdata,

  // HOST RESPONSE
  input  logic                     response_free,
  output logic                     response_load,
  output logic [255:0]             response_beat0,
  output logic [255:0]             response_beat1,
  output logic [7:0]               response_id,
  output logic [31:0]              response_addr,
  output logic [15:0]              response_tag,
  output logic [15:0]              response_key,
  output logic [31:0]              response_dir,
  output logic [1:0]               response_status,

  // TRACKER EVENTS
  output logic [TRACKED_LINES-1:0] write_ready,
  output logic [TRACKED_LINES-1:0] retire,
  output logic [TRACKED_LINES-1:0] retire_offer,       // retires if the port is free
  output logic [TRACKED_LINES-1:0] retry,
  output logic                     retry_any,
  input  logic                     lines_none,
  input  logic [5:0]               reserved_slot,
  output logic [TRACKED_LINES-1:0] drain_offer,        // the merge that starts with drain_take
  output logic                     drain_take,
  output logic                     host_waiting,

  // HOST WRITE RESPONSE OF A DROPPED PARTIAL WRITE
  output logic                     dropped,
  output logic [5:0]               dropped_slot,

  // CAPTURE AND EVENTS
  output logic                     capture_valid,
  output logic [127:0]             capture_entry,
  output logic                     event_corrected,
  output logic                     event_uncorrectable,
  output logic                     event_merge_drop,
  output logic                     event_field_drop,
  output logic                     event_poisoned
);

  localparam int SLOT_BITS = 6;

  typedef enum logic {
    STAGE_EMPTY,
    STAGE_HOLD                        // D2
  } stage_t;

  // Line info kept from the write buffer's metadata row
  typedef struct packed {
    logic [1:0]  source;
    logic [2:0]  rdesc;
    logic [2:0]  wdesc;
    logic [7:0]  host_id;
    logic [31:0] addr;
  } line_info_t;

  logic                     push_host;
  logic                     push_other;
  logic                     push_feed;
  logic                     pop_host;
  logic                     pop_feed;
  logic                     start;
  logic                     host_pick;
  logic                     other_ready;
  logic [5:0]               other_slot;
  logic                     d1_valid;
  logic                     d1_host;
  logic [5:0]               d1_slot;
  logic                     d1_take;
  stage_t                   stage;
  logic                     stage_host;
  logic                     hold_open;        // a line started now finds the hold registers free in D1
  logic [5:0]               hold_slot;
  logic                     host_done;
  logic                     write_valid;      // D3
  logic [5:0]               write_slot;

  // SLOT STATE
  logic [TRACKED_LINES-1:0] waiting;          // merge, partial write or sweep step in the buffer
  logic [TRACKED_LINES-1:0] pending;          // needs the correction unit, result not applied
  logic [TRACKED_LINES-1:0] unfed;            // a line other than a host read, not yet sent to the unit
  logic [TRACKED_LINES-1:0] done;             // result in the table
  logic [TRACKED_LINES-1:0] failed;
  logic [TRACKED_LINES-1:0] pending_kept;
  logic [TRACKED_LINES-1:0] done_kept;
  logic [TRACKED_LINES-1:0] partial;          // partial write
  logic [TRACKED_LINES-1:0] partial_next;
  logic [TRACKED_LINES-1:0] pending_next;
  logic [TRACKED_LINES-1:0] done_next;

  // HOST READ ORDER AND CORRECTION QUEUE
  // Host reads are fed to the unit from a FIFO in E4 order. The other lines are fed
  // from the unfed vector round robin, only while no host read waits for the feed.
  logic [5:0] host_fifo [TRACKED_LINES];
  logic [5:0] host_head;
  logic [5:0] host_tail;
  logic [TRACKED_LINES-1:0] host_fill;   // bit i set while more than i entries are held
  logic [5:0] host_slot;
  logic       host_ready;
  logic       host_queued;
  logic [5:0] feed_fifo [TRACKED_LINES];
  logic [5:0] feed_head;
  logic [5:0] feed_tail;
  logic [TRACKED_LINES-1:0] feed_fill;

  function automatic logic [5:0] advance(input logic [5:0] pointer);
    return pointer == 6'(TRACKED_LINES - 1) ? '0 : pointer + 6'd1;
  endfunction

  function automatic logic [TRACKED_LINES-1:0] decode(input logic [5:0] slot);
    logic [TRACKED_LINES-1:0] onehot;
    onehot = '0;
    onehot[slot] = 1'b1;
    return onehot;
  endfunction

  // Lowest set bit over a tree of two-way choices, six levels deep at 64 slots, where a
  // scan from one end chained a mux per slot.
  function automatic logic [5:0] lowest_set(input logic [TRACKED_LINES-1:0] bits);
    logic [63:0] padded;
    logic        node_any [1:127];
    logic [5:0]  node_index [1:127];
    padded = 64'(bits);
    for (int i = 0; i < 64; i++) begin
      node_any[64 + i] = padded[i];
      node_index[64 + i] = 6'(i);
    end
    for (int k = 63; k >= 1; k--) begin
      node_any[k] = node_any[2*k] || node_any[2*k+1];
      node_index[k] = node_any[2*k] ? node_index[2*k] : node_index[2*k+1];
    end
    return node_index[1];
  endfunction

  // Round robin over the slots, from the one after the slot taken last
  function automatic logic [5:0] rotate_pick(input logic [TRACKED_LINES-1:0] candidates,
                                             input logic [5:0] last);
    logic [TRACKED_LINES-1:0] above;
    for (int s = 0; s < TRACKED_LINES; s++)
      above[s] = candidates[s] && 6'(s) > last;
    return above != '0 ? lowest_set(above) : lowest_set(candidates);
  endfunction

  assign push_host = buffered_valid && buffered_source == SOURCE_HOST_READ;

  assign push_other = buffered_valid && buffered_source != SOURCE_HOST_READ;
  assign push_feed = push_host && buffered_correct;

  // The entry at the tail is written in every cycle unless the FIFO is full, since it
  // counts only once pushed. A full FIFO holds every slot, so nothing is pushed then,
  // and the write enables stay off the late push decisions.
  always_ff @(posedge clk) begin
    if (!host_fill[TRACKED_LINES-1])
      host_fifo[host_tail] <= buffered_slot;
    if (!feed_fill[TRACKED_LINES-1])
      feed_fifo[feed_tail] <= buffered_slot;
  end

  // The pushes and pops follow host_rrsp_ready, which arrives late. The fill levels step
  // by a shift, so those terms only select, where synthesis had folded them into the
  // carry of a counter's adder.
  function automatic logic [TRACKED_LINES-1:0] fill_step(input logic [TRACKED_LINES-1:0] fill,
                                                         input logic up, input logic down);
    if (up && !down)
      return {fill[TRACKED_LINES-2:0], 1'b1};
    else if (down && !up)
      return {1'b0, fill[TRACKED_LINES-1:1]};
    else
      return fill;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_head <= '0;
      host_tail <= '0;
      host_fill <= '0;
      feed_head <= '0;
      feed_tail <= '0;
      feed_fill <= '0;
    end else begin
      if (push_host)
        host_tail <= advance(host_tail);
      if (pop_host)
        host_head <= advance(host_head);
      host_fill <= fill_step(host_fill, push_host, pop_host);
      if (push_feed)
        feed_tail <= advance(feed_tail);
      if (pop_feed)
        feed_head <= advance(feed_head);
      feed_fill <= fill_step(feed_fill, push_feed, pop_feed);
    end
  end

  // The head entry is kept in a register of its own, so that D0 selection starts from a
  // flop rather than from a read of the order FIFO. Both candidates and their tail
  // compares come from registers, and the late push and pop only select among them. The
  // candidates are read as separate AND-OR selects, or synthesis shares one FIFO read and
  // moves the pop into its index.
  logic [5:0] first_slot;
  logic [5:0] second_slot;
  logic       head_at_tail;
  logic       second_at_tail;

  always_comb begin
    first_slot = '0;
    second_slot = '0;
    for (int i = 0; i < TRACKED_LINES; i++) begin
      first_slot = first_slot | (host_head == 6'(i) ? host_fifo[i] : '0);
      second_slot = second_slot | (advance(host_head) == 6'(i) ? host_fifo[i] : '0);
    end
  end

  assign head_at_tail = host_head == host_tail;
  assign second_at_tail = advance(host_head) == host_tail;

  always_ff @(posedge clk) begin
    if (pop_host)
      host_slot <= push_host && second_at_tail ? buffered_slot : second_slot;
    else
      host_slot <= push_host && head_at_tail ? buffered_slot : first_slot;
  end

  // A host read still waits while it sits in D2 for the port, so the read
  // stop holds until its response is loaded.
  assign host_queued = host_fill[0];
  assign host_waiting = host_queued || (stage == STAGE_HOLD && stage_host);

  // CORRECTION FEED
  // The syndrome row goes to the unit straight from the macro and is read again if the
  // unit does not take it. The feed needs only the third row, which a read stream leaves
  // free in every E2 cycle.
  //
  // At most RESULT_ENTRIES lines are in the unit or hold a result, so every result finds
  // a free table entry and the unit is never stopped. The other lines may take only one
  // of these places, because their results wait at D0 for every ready host read.
  localparam int RESULT_ENTRIES = 4;
  localparam int COUNT_BITS = $clog2(RESULT_ENTRIES + 1);

  logic                     feed_loaded;
  logic                     feed_host;          // the loaded request is a host read
  logic                     feed_room;
  logic                     feed_other;
  logic [COUNT_BITS-1:0]    in_unit;
  logic                     other_in_unit;
  logic                     result_apply;
  logic                     unfed_ready;
  logic [5:0]               unfed_slot;
  logic                     pop_other;
  logic [TRACKED_LINES-1:0] unfed_candidates;
  logic [5:0]               unfed_last;

  assign feed_room = in_unit != COUNT_BITS'(RESULT_ENTRIES) && !meta_busy && !start && !feed_loaded;
  // A host read that finds the FIFO empty is fed in its E4 push cycle, which no E3
  // write can take, because a later read's E3 falls in its E5. It is still pushed, and
  // is the FIFO head when the unit takes it.
  assign feed_other = !feed_fill[0] && !feed_direct && unfed_ready && !other_in_unit;
  assign feed_read = feed_room && (feed_fill[0] || feed_direct || feed_other);
  assign feed_slot = feed_fill[0] ? feed_fifo[feed_head] : feed_direct ? buffered_slot : unfed_slot;
  assign pop_feed = feed_loaded && req_ready && feed_host;
  assign pop_other = feed_loaded && req_ready && !feed_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_loaded <= 1'b0;
      in_unit <= '0;
      other_in_unit <= 1'b0;
    end else begin
      feed_loaded <= feed_read;
      in_unit <= in_unit + COUNT_BITS'(feed_loaded && req_ready) - COUNT_BITS'(result_apply);
      if (pop_other)
        other_in_unit <= 1'b1;
      else if (result_apply && !d1_host)
        other_in_unit <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_read) begin
      req_tag <= feed_slot;
      feed_host <= feed_fill[0] || feed_direct;
    end
  end

  assign req_valid = feed_loaded;
  assign req_syn = buffer_meta_rdata.syndromes;
  assign req_r = buffer_meta_rdata.rcode;

  // Registered a cycle ahead; the loaded request is left out until its unfed bit clears.
  assign unfed_candidates = unfed & ~(feed_loaded ? decode(req_tag) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      unfed_ready <= 1'b0;
    else
      unfed_ready <= |unfed_candidates;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      unfed_last <= '0;
    else if (pop_other)
      unfed_last <= req_tag;
    unfed_slot <= rotate_pick(unfed_candidates, unfed_last);
  end

  // RESULT TABLE
  // Results may come back out of order. Each waits in the table until its line's D1.
  logic [RESULT_ENTRIES-1:0] entry_valid;
  logic [RESULT_ENTRIES-1:0][5:0]  entry_tag;
  logic [RESULT_ENTRIES-1:0][3:0]  entry_status;
  logic [RESULT_ENTRIES-1:0][71:0] entry_position;
  logic [RESULT_ENTRIES-1:0][95:0] entry_value;
  logic [RESULT_ENTRIES-1:0] entry_free;
  logic [RESULT_ENTRIES-1:0] entry_load;
  logic [RESULT_ENTRIES-1:0] d1_entry;           // one-hot, the entry of the line in D1
  logic                      result_new;

  assign result_new = rsp_valid && rsp_ready;
  assign rsp_ready = entry_valid != '1;

  always_comb begin
    entry_free = '0;
    for (int e = RESULT_ENTRIES - 1; e >= 0; e--)
      if (!entry_valid[e])
        entry_free = RESULT_ENTRIES'(1) << e;
  end

  assign entry_load = result_new ? entry_free : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~(result_apply ? d1_entry : '0)) | entry_load;
  end

  for (genvar e = 0; e < RESULT_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    mdp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag[e] <= rsp_tag;
      entry_status[e] <= rsp_status;
      entry_position[e] <= rsp_position;
      entry_value[e] <= rsp_value;
    end
  end

  // Next slot state, pending and done first without the D1 take
  always_comb begin
    pending_kept = pending;
    done_kept = done;
    if (result_new)
      done_kept[rsp_tag] = 1'b1;
    if (buffered_valid)
      pending_kept[buffered_slot] = buffered_correct;
    pending_next = pending_kept;
    done_next = done_kept;
    partial_next = partial;
    if (buffered_valid)
      partial_next[buffered_slot] = buffered_source == SOURCE_HOST_WRITE;
    if (d1_take) begin
      pending_next[d1_slot] = buffered_valid && buffered_slot == d1_slot && buffered_correct;
      done_next[d1_slot] = result_new && rsp_tag == d1_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      pending <= '0;
      unfed <= '0;
      done <= '0;
      failed <= '0;
      partial <= '0;
    end else begin
      pending <= pending_next;
      done <= done_next;
      partial <= partial_next;
      if (d1_take)
        waiting[d1_slot] <= 1'b0;
      if (pop_other)
        unfed[req_tag] <= 1'b0;
      if (buffered_valid) begin
        waiting[buffered_slot] <= push_other;
        unfed[buffered_slot] <= push_other && buffered_correct;
        failed[buffered_slot] <= buffered_failed;
      end
    end
  end

  // Whether the next head needs no result, or has one in the table, is registered with
  // host_slot. Read through host_slot it started the worst path into the write buffer.
  // The D1 take and the E4 push both follow the late host_rrsp_ready (the push through
  // the bypass), so the bit is formed for each of their four values and registered
  // apart, and the registered take and push select after the flops. In one register,
  // synthesis pulled the late input deep into the slot reads.
  function automatic logic settled_after(input logic take, input logic pushed);
    logic                     push;
    logic [5:0]               slot;
    logic [TRACKED_LINES-1:0] pending_then;
    logic [TRACKED_LINES-1:0] done_then;
    push = pushed && buffered_source == SOURCE_HOST_READ;
    if (take && d1_host)
      slot = push && second_at_tail ? buffered_slot : second_slot;
    else
      slot = push && head_at_tail ? buffered_slot : first_slot;
    pending_then = pending;
    done_then = done;
    if (result_new)
      done_then[rsp_tag] = 1'b1;
    if (pushed)
      pending_then[buffered_slot] = buffered_correct;
    if (take) begin
      pending_then[d1_slot] = pushed && buffered_slot == d1_slot && buffered_correct;
      done_then[d1_slot] = result_new && rsp_tag == d1_slot;
    end
    return !pending_then[slot] || done_then[slot];
  endfunction

  logic [3:0] settled_by_case;      // by {take, push}
  logic       taken_last;
  logic       pushed_last;
  logic       host_settled;         // host_slot's line needs no result or has it

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_by_case <= '1;
      taken_last <= 1'b0;
      pushed_last <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++)
        settled_by_case[c] <= settled_after(c[1], c[0]);
      taken_last <= d1_take;
      pushed_last <= buffered_valid;
    end
  end

  assign host_settled = settled_by_case[{taken_last, pushed_last}];

  // D0 SELECTION
  // Host reads leave in E4 order ahead of the others, which go round robin. A host
  // read may start while the one before it waits for the port in D2; if that one is
  // still waiting in D1, the new one is dropped there and starts again later.
  //
  // The host read may take its result straight from the unit's output, which enters the
  // table in the same cycle. The other lines are picked a cycle ahead from results
  // already in the table, and the line in D1 is left out of that pick.
  logic                      host_resolved;
  logic [TRACKED_LINES-1:0]  other_candidates;
  logic [TRACKED_LINES-1:0]  other_passed;     // without the offered line
  logic [RESULT_ENTRIES-1:0] host_entry;
  logic [RESULT_ENTRIES-1:0] other_entry;
  logic [5:0]                other_last;
  logic                      follow_open;      // a start now may follow the line in D1
  logic                      d1_follow;        // the line in D1 started behind another
  logic                      d1_partial;

  assign host_resolved = host_settled || (result_new && rsp_tag == host_slot);
  assign host_ready = host_queued && host_resolved;
  assign other_candidates = waiting & (~pending | done) & ~(d1_valid ? decode(d1_slot) : '0);
  assign other_passed = other_candidates & ~decode(other_slot);

  // Both next picks are formed from registers, one for a start of the offered line in this
  // cycle and one without, so that the late start only selects. A follower in the next
  // cycle must not be offered the line that starts now.
  always_ff @(posedge clk) begin
    if (!rst_n)
      other_ready <= 1'b0;
    else
      other_ready <= drain_take ? |other_passed : |other_candidates;
  end

  // Whether the picked slot's line info is still queued, and whether it holds a partial
  // write, are registered with the pick, since reading them through other_slot lay on the
  // write buffer grants.
  logic [5:0] other_pick;
  logic [5:0] other_pick_passed;
  logic       other_queued;
  logic       other_partial;

  function automatic logic queued_at(input logic [5:0] slot);
    return (info_queued[slot] || info_pushed[slot]) && !(info_written && info_written_slot == slot);
  endfunction

  // While no line is tracked, the round robin waits just ahead of the next allocation, so
  // that a burst of sweep steps that all become ready at once leaves in pointer order.
  assign other_pick = rotate_pick(other_candidates, other_last);
  assign other_pick_passed = rotate_pick(other_passed, other_slot);

  always_ff @(posedge clk) begin
    if (!rst_n)
      other_last <= '0;
    else if (drain_take)
      other_last <= other_slot;
    else if (lines_none)
      other_last <= reserved_slot - 6'd1;
    other_slot <= drain_take ? other_pick_passed : other_pick;
    other_queued <= drain_take ? queued_at(other_pick_passed) : queued_at(other_pick);
    other_partial <= drain_take ? partial[other_pick_passed] : partial[other_pick];
  end

  always_comb begin
    for (int e = 0; e < RESULT_ENTRIES; e++) begin
      host_entry[e] = (entry_valid[e] && entry_tag[e] == host_slot)
                   || (entry_load[e] && rsp_tag == host_slot);
      other_entry[e] = entry_valid[e] && entry_tag[e] == other_slot;
    end
  end

  assign host_pick = host_ready;
  // A partial write may also start while the partial write before it is in D1, when D2
  // and the write registers are empty. That line then passes D2 in one cycle and frees the
  // hold registers for the follower's D1. Merges and sweep steps keep a cycle between
  // starts, where their queued line info is written.
  assign follow_open = d1_valid && d1_partial && other_partial && stage == STAGE_EMPTY && !write_valid;
  assign start = !buffer_busy && !wbuf_busy
              && ((!d1_valid && host_ready && (hold_open || stage_host) && info_empty)
               || (!host_ready && other_ready && !fold_busy && !other_queued
                   && (d1_valid ? follow_open : hold_open)));
  assign buffer_read = start;
  assign buffer_slot = host_pick ? host_slot : other_slot;

  // The slot is known before start settles, so the tracker gets it apart from the strobe.
  always_comb begin
    drain_offer = '0;
    if (other_ready)
      drain_offer[other_slot] = 1'b1;
  end

  assign drain_take = start && !host_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_host <= 1'b0;
      d1_follow <= 1'b0;
      d1_partial <= 1'b0;
    end else begin
      d1_valid <= start;
      d1_host <= start && host_pick;
      d1_follow <= start && d1_valid;
      d1_partial <= start && !host_pick && other_partial;
    end
    if (start) begin
      d1_slot <= buffer_slot;
      d1_entry <= host_pick ? host_entry : other_entry;
    end
  end

  // D1 CORRECTION
  logic         d1_used;
  logic         d1_fix;
  logic         d1_retry;
  logic [1:0]   d1_status;
  logic [1:0]   d1_rcode;
  logic [3:0]   unit_status;
  logic [71:0]  unit_position;
  logic [95:0]  unit_value;
  logic [63:0]  d1_meta_mask;
  logic [63:0]  d1_meta;
  logic [255:0] d1_half0;
  logic [255:0] d1_half1;
  logic [511:0] fix_data;
  logic [63:0]  fix_meta;

  assign d1_take = d1_valid && (stage == STAGE_EMPTY || host_done || d1_follow);
  assign pop_host = d1_take && d1_host;
  assign result_apply = d1_take && pending[d1_slot];
  assign d1_used = pending[d1_slot];
  assign d1_rcode = buffer_meta_rdata.rcode;

  always_comb begin
    unit_status = '0;
    unit_position = '0;
    unit_value = '0;
    for (int e = 0; e < RESULT_ENTRIES; e++) begin
      if (d1_entry[e]) begin
        unit_status = unit_status | entry_status[e];
        unit_position = unit_position | entry_position[e];
        unit_value = unit_value | entry_value[e];
      end
    end
  end

  always_comb begin
    if (failed[d1_slot] || (d1_used && (unit_status[1:0] == STATUS_UNCORRECTABLE || unit_status[3:2] == STATUS_UNCORRECTABLE)))
      d1_status = STATUS_UNCORRECTABLE;
    else if (d1_used && (unit_status[1:0] == STATUS_NO_CHECK || unit_status[3:2] == STATUS_NO_CHECK))
      d1_status = STATUS_NO_CHECK;
    else if (d1_used && (unit_status[1:0] == STATUS_CORRECTED || unit_status[3:2] == STATUS_CORRECTED))
      d1_status = STATUS_CORRECTED;
    else if (mark_valid && d1_rcode == RCODE_R4)
      d1_status = STATUS_NO_CHECK;
    else
      d1_status = STATUS_CLEAN;
  end

  assign d1_fix = d1_used && d1_status != STATUS_UNCORRECTABLE;
  assign d1_retry = d1_take && d1_status == STATUS_UNCORRECTABLE && !retried[d1_slot];

  // Symbol (d, p) is position 4d + p/2 of codeword p mod 2; an entry with value 0 changes
  // nothing, so unused entries need no valid bit.
  always_comb begin
    for (int d = 0; d < 9; d++) begin
      for (int p = 0; p < 8; p++) begin
        logic [7:0] value;
        value = '0;
        for (int e = 0; e < 6; e++)
          if (unit_position[36*(p%2) + 6*e +: 6] == 6'(4*d + p/2))
            value = value | unit_value[48*(p%2) + 8*e +: 8];
        if (d < 8)
          fix_data[8*(8*d + p) +: 8] = value;
        else
          fix_meta[8*p +: 8] = value;
      end
    end
  end

  always_comb begin
    case (d1_rcode)
      RCODE_R4: d1_meta_mask = '1;
      RCODE_R6: d1_meta_mask = {32'd0, 32'hFFFF_FFFF};
      default:  d1_meta_mask = '0;
    endcase
  end

  // A failed line is kept as read; a partial write takes the host bytes under its mask.
  always_comb begin
    d1_meta = buffer_meta_rdata.meta_raw;
    d1_half0 = buffer_half0_rdata;
    d1_half1 = buffer_half1_rdata;
    if (d1_fix) begin
      d1_meta = d1_meta ^ fix_meta;
      d1_half0 = d1_half0 ^ fix_data[255:0];
      d1_half1 = d1_half1 ^ fix_data[511:256];
    end
    if (!d1_host && wbuf_meta_rdata.source == SOURCE_HOST_WRITE) begin
      for (int b = 0; b < 32; b++) begin
        if (wbuf_meta_rdata.mask[b])
          d1_half0[8*b +: 8] = wbuf_half0_rdata[8*b +: 8];
        if (wbuf_meta_rdata.mask[32 + b])
          d1_half1[8*b +: 8] = wbuf_half1_rdata[8*b +: 8];
      end
    end
  end

  // D1 REGISTERS
  logic [255:0] line_half0;
  logic [255:0] line_half1;
  logic [63:0]  meta_word;           // metadata as read, corrected, masked to its r
  logic [63:0]  update_word;         // host fields or merge values as stored
  logic [2:0]   update_valid;
  line_info_t   info;
  logic [1:0]   status;
  logic         line_failed;
  logic         hold_load;
  logic         hold_clk;

  assign hold_load = d1_take && !d1_retry;

  mdp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    line_half0 <= d1_half0;
    line_half1 <= d1_half1;
    meta_word <= d1_meta & d1_meta_mask;
    update_word <= wbuf_meta_rdata.source == SOURCE_MERGE ? wbuf_half0_rdata[63:0] : wbuf_meta_rdata.word;
    update_valid <= wbuf_meta_rdata.source == SOURCE_MERGE ? wbuf_half0_rdata[66:64] : 3'b111;
    info <= '{source: wbuf_meta_rdata.source,
              rdesc: buffer_meta_rdata.desc,
              wdesc: wbuf_meta_rdata.source == SOURCE_SWEEP ? wbuf_meta_rdata.wdesc : buffer_meta_rdata.desc,
              host_id: wbuf_meta_rdata.host_id,
              addr: wbuf_meta_rdata.addr};
    status <= d1_status;
    line_failed <= d1_status == STATUS_UNCORRECTABLE;
    stage_host <= d1_host;
  end

  // D1 RESULT
  // Every final result is logged and counted here, where its status is first known.
  assign capture_valid = d1_take && !d1_retry;
  assign capture_entry = {buffer_meta_rdata.syndromes[64 +: 32],
                          buffer_meta_rdata.syndromes[0 +: 32],
                          6'd0,
                          d1_slot,
                          mark_device,
                          mark_valid,
                          buffer_meta_rdata.desc,
                          wbuf_meta_rdata.source,
                          d1_status,
                          wbuf_meta_rdata.host_id,
                          wbuf_meta_rdata.addr};
  assign event_corrected = capture_valid && (d1_status == STATUS_CORRECTED || d1_status == STATUS_NO_CHECK);
  assign event_uncorrectable = capture_valid && d1_status == STATUS_UNCORRECTABLE;

  always_comb begin
    retry = '0;
    if (d1_retry)
      retry[d1_slot] = 1'b1;
  end

  assign retry_any = d1_retry;

  // D2
  // A host read waits here for the response port. The others extract the old fields and
  // move to the write registers with their new ones, waiting while D3 is full.
  layout_t     rdesc;
  logic [15:0] old_tag;
  logic [15:0] old_key;
  logic [31:0] old_dir;
  logic        is_partial;
  logic        is_sweep;
  logic        drop;
  logic        hold_move;
  logic        write_room;
  logic        write_done;
  logic        lost_fields;

  assign rdesc = descriptors[info.rdesc].layout;
  assign is_partial = info.source == SOURCE_HOST_WRITE;
  assign is_sweep = info.source == SOURCE_SWEEP;
  assign drop = line_failed && !is_sweep;

  mdp_fields u_extract (
    .desc       (rdesc),
    .word_in    (meta_word),
    .tag_out    (old_tag),
    .key_out    (old_key),
    .dir_out    (old_dir),
    .tag_in     ('0),
    .key_in     ('0),
    .dir_in     ('0),
    .word_out   (),
    .field_mask ()
  );

  // Host fields that the layout leaves out are counted once per partial write.
  assign lost_fields = (rdesc.tag_width == '0 && update_word[15:0] != '0)
                    || (rdesc.key_width == '0 && update_word[31:16] != '0)
                    || (rdesc.dir_width == '0 && update_word[63:32] != '0);

  // A line may start while the one before it is still in D2 or D3, as long as the hold
  // registers are free by its D1. A line in D2 other than a host read leaves them only
  // into empty write registers, since a write in this cycle would need the port.
  assign hold_open = stage == STAGE_EMPTY || (!stage_host && (drop || !write_valid));
  assign host_done = stage == STAGE_HOLD && stage_host && response_free;
  assign write_room = !write_valid || write_done;
  assign write_blocking = write_valid && ((stage == STAGE_HOLD && !stage_host) || (d1_valid && !d1_host));
  assign hold_blocked = write_valid && stage == STAGE_HOLD && !stage_host;
  assign hold_move = stage == STAGE_HOLD && !stage_host && !drop && write_room;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= STAGE_EMPTY;
    else if (hold_load)
      stage <= STAGE_HOLD;
    else if (host_done || hold_move || (stage == STAGE_HOLD && !stage_host && drop))
      stage <= STAGE_EMPTY;
  end

  // The slot of the line in D2, kept apart from d1_slot, which moves on.
  always_ff @(posedge clk) begin
    if (hold_load)
      hold_slot <= d1_slot;
  end

  // D3 REGISTERS
  logic [255:0] write_half0;
  logic [255:0] write_half1;
  logic [63:0]  write_meta;
  line_info_t   write_info;
  logic         write_failed;
  logic [15:0]  new_tag;
  logic [15:0]  new_key;
  logic [31:0]  new_dir;
  logic         write_clk;

  mdp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (hold_move),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_half0 <= line_half0;
    write_half1 <= line_half1;
    write_meta <= meta_word;
    write_info <= info;
    write_failed <= line_failed;
    write_slot <= hold_slot;
    new_tag <= is_sweep || !update_valid[0] ? old_tag : update_word[15:0];
    new_key <= is_sweep || !update_valid[1] ? old_key : update_word[31:16];
    new_dir <= is_sweep || !update_valid[2] ? old_dir : update_word[63:32];
  end

  // D3
  // The line is packed and written to its write buffer slot when no D0 or host beat takes
  // the port.
  logic        write_sweep;
  layout_t     pack_layout;
  logic [63:0] packed_word;
  logic [63:0] field_mask;
  logic [63:0] final_word;

  assign write_done = write_valid && !wbuf_busy && !beat_busy && !start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else if (hold_move)
      write_valid <= 1'b1;
    else if (write_done)
      write_valid <= 1'b0;
  end

  // A sweep step packs under the new layout and clears the other bits; a partial write
  // and a merge keep the bits outside the fields as read.
  assign write_sweep = write_info.source == SOURCE_SWEEP;
  assign pack_layout = write_sweep ? descriptors[write_info.wdesc].layout : descriptors[write_info.rdesc].layout;

  mdp_fields u_pack (
    .desc       (pack_layout),
    .word_in    ('0),
    .tag_out    (),
    .key_out    (),
    .dir_out    (),
    .tag_in     (new_tag),
    .key_in     (new_key),
    .dir_in     (new_dir),
    .word_out   (packed_word),
    .field_mask (field_mask)
  );

  assign final_word = write_sweep ? packed_word : (write_meta & ~field_mask) | packed_word;

  // HOST RESPONSE
  assign response_load = host_done;
  assign response_beat0 = line_half0;
  assign response_beat1 = line_half1;
  assign response_id = info.host_id;
  assign response_addr = info.addr;
  assign response_tag = old_tag;
  assign response_key = old_key;
  assign response_dir = old_dir;
  assign response_status = status;

  // WRITE BUFFER
  assign wbuf_read = start;
  assign wbuf_read_data = start && !host_pick;
  assign wbuf_write = write_done;
  assign write_waiting = write_valid;
  assign wbuf_slot = start ? buffer_slot : write_slot;
  assign wbuf_half0_wdata = write_half0;
  assign wbuf_half1_wdata = write_half1;
  assign wbuf_meta_wdata = '{spare: '0,
                             poison: write_failed,
                             packed_word: 1'b1,
                             full: 1'b1,
                             wdesc: write_info.wdesc,
                             rdesc: write_info.rdesc,
                             source: write_info.source,
                             host_id: write_info.host_id,
                             addr: write_info.addr,
                             word: final_word,
                             mask: '0};

  // TRACKER EVENTS AND COUNTS
  always_comb begin
    write_ready = '0;
    retire = '0;
    if (write_done)
      write_ready[write_slot] = 1'b1;
    if (stage == STAGE_HOLD && !stage_host && drop && !is_partial)
      retire[hold_slot] = 1'b1;
  end

  always_comb begin
    retire_offer = '0;
    if (stage == STAGE_HOLD && stage_host)
      retire_offer[hold_slot] = 1'b1;
  end

  assign dropped = stage == STAGE_HOLD && !stage_host && drop && is_partial;
  assign dropped_slot = hold_slot;
  assign event_merge_drop = stage == STAGE_HOLD && !stage_host && drop;
  assign event_poisoned = write_done && write_sweep && write_failed;

  // The drop count is taken a cycle late, since hold_move waits on the write buffer grant.
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_field_drop <= 1'b0;
    else
      event_field_drop <= hold_move && is_partial && lost_fields;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!rsp_valid || rsp_ready);
      assert (!rsp_valid || pending[rsp_tag] && !done[rsp_tag]);
      assert ((entry_load & entry_valid) == '0);
      assert (!feed_direct || push_feed);
      if (result_apply)
        assert (done[d1_slot] && (d1_entry & entry_valid) != '0 && (d1_entry & (d1_entry - 1'b1)) == '0);
      assert (!d1_valid || d1_host || d1_take);
      assert (!d1_follow || stage == STAGE_EMPTY || hold_move || (!stage_host && drop));
      assert (!host_queued || host_settled == (!pending[host_slot] || done[host_slot]));
      assert (!other_ready || other_queued == info_queued[other_slot]);
      assert (!other_ready || other_partial == partial[other_slot]);
      assert ((host_fill & (host_fill + 1'b1)) == '0 && (feed_fill & (feed_fill + 1'b1)) == '0);
      assert (info_empty == (info_queued == '0));
    end
  end

endmodule
