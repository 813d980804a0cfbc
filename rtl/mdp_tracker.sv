// Request tracker: tracked-line table, one-cycle hazard check, slots and ordering.
module mdp_tracker #(
  parameter int TRACKED_LINES = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // HOST READ SOURCE
  input  logic                     hr_valid,
  output logic                     hr_ready,
  input  logic [31:0]              hr_addr,

  // HOST WRITE SOURCE
  output logic                     hw_slot_valid,
  output logic [5:0]               hw_slot,       // reserved free entry
  input  logic                     hw_take,
  input  logic                     hw_valid,
  output logic                     hw_ready,
  input  logic [31:0]              hw_addr,
  input  logic [5:0]               hw_held_slot,
  input  logic                     hw_full,

  // FIELD MERGE SOURCE
  input  logic                     mg_valid,
  output logic                     mg_ready,
  input  logic [31:0]              mg_addr,
  input  logic [1:0]               mg_field,

  // SWEEP STEP SOURCE AND WINDOW
  input  logic                     sw_valid,
  output logic                     sw_ready,
  input  logic                     window_active,
  input  logic [7:0]               window_region,
  input  logic [24:0]              window_pointer,
  input  logic [2:0]               window_new_desc,

  // REGION TABLE LOOKUP
  output logic                     lookup_valid,
  output logic [7:0]               lookup_region,
  input  logic                     lookup_grant,
  input  logic [2:0]               lookup_desc,

  // DESCRIPTOR PROPERTIES
  input  logic [7:0][2:0]          desc_fields,   // field width nonzero: dir, key, tag

  // ALLOCATION
  input  logic                     alloc_ready,
  output logic                     alloc_valid,
  output logic [1:0]               alloc_source,
  output logic [5:0]               alloc_slot,
  output logic [2:0]               alloc_desc,
  output logic                     fold_valid,
  output logic [5:0]               fold_slot,
  output logic                     field_drop,
  output logic                     lines_none,    // no line tracked, from a flop
  output logic [5:0]               reserved_slot, // slot of the next allocation other than a host write

  // SCHEDULER REQUESTS
  output logic                     issue_valid,
  input  logic                     issue_ready,
  output logic                     issue_write,
  output logic [31:0]              issue_addr,
  output logic [5:0]               issue_slot,
  input  logic                     read_hold,

  // DATA PATH EVENTS
  input  logic [TRACKED_LINES-1:0] write_ready,
  input  logic [TRACKED_LINES-1:0] retry,
  input  logic [TRACKED_LINES-1:0] drain_start,
  input  logic [TRACKED_LINES-1:0] drain_offer = '0,    // starts in a cycle with drain_take
  input  logic                     drain_take = 1'b0,
  input  logic [TRACKED_LINES-1:0] retire,
  input  logic [TRACKED_LINES-1:0] retire_offer = '0,   // retires in a cycle with retire_take
  input  logic                     retire_take = 1'b0,

  // SLOT LOOKUP
  input  logic [5:0]               cmd_slot,
  output logic [2:0]               cmd_desc,
  output logic [1:0]               cmd_source,

  output logic [7:0]               desc_in_use
);

  localparam int N = TRACKED_LINES;
  localparam int COPIES = 4;
  localparam int QUARTER = (N + COPIES - 1) / COPIES;

  localparam logic [1:0] HOST_READ = 2'd0;
  localparam logic [1:0] HOST_WRITE = 2'd1;
  localparam logic [1:0] MERGE = 2'd2;
  localparam logic [1:0] SWEEP = 2'd3;

  localparam int GROUPS = (N + 7) / 8;

  // Bit i is the OR of bits i-1 .. 0, in groups of eight and then across groups.
  function automatic logic [N-1:0] below(input logic [N-1:0] vector);
    logic [GROUPS*8-1:0] padded;
    logic [GROUPS-1:0]   group_any;
    logic [N-1:0]        result;
    padded = (GROUPS * 8)'(vector);
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8*g +: 8];
    end
    for (int i = 0; i < N; i++) begin
      result[i] = |(padded[8*(i/8) +: 8] & ((8'd1 << (i % 8)) - 8'd1))
                  | |(group_any & ((GROUPS'(1) << (i / 8)) - GROUPS'(1)));
    end
    return result;
  endfunction

  // Bit b of row i is bit b of i, for encoding one-hot vectors.
  function automatic logic [5:0][N-1:0] slot_bits();
    logic [5:0][N-1:0] bits;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < N; i++) begin
        bits[b][i] = 1'((i >> b) & 1);
      end
    end
    return bits;
  endfunction

  localparam logic [5:0][N-1:0] SLOT_BITS = slot_bits();

  function automatic logic [5:0] encode(input logic [N-1:0] onehot);
    logic [5:0] slot;
    for (int b = 0; b < 6; b++) begin
      slot[b] = |(onehot & SLOT_BITS[b]);
    end
    return slot;
  endfunction

  function automatic logic [N-1:0] decode(input logic [5:0] slot);
    logic [N-1:0] onehot;
    for (int i = 0; i < N; i++) begin
      onehot[i] = slot == 6'(i);
    end
    return onehot;
  endfunction

  // REQUEST REGISTER
  logic         request_valid;
  logic [1:0]   request_source;
  logic [31:0]  request_address;
  logic [1:0]   request_field;
  logic         request_full;
  logic         request_fresh;          // lookup_desc belongs to this request
  logic         request_stale;          // held descriptor needs a new lookup
  logic [2:0]   request_held_desc;
  logic         window_was_active;

  // Four more copies of the address, each comparing a quarter of the entries. Each copy
  // has a clock gate of its own, which also keeps synthesis from merging the copies.
  logic [COPIES-1:0][31:0] compare_address;

  // ENTRIES
  logic [N-1:0] entry_valid;
  logic [N-1:0] entry_tail;             // youngest entry of its line
  logic [N-1:0] entry_open;             // merge that can take a fold
  logic [N-1:0] entry_waiting;          // behind an entry that has not retired
  logic [N-1:0] entry_held;             // host write beats in the slot, not yet allocated
  logic [N-1:0] entry_due;              // retired, successor not yet released
  logic [N-1:0] read_pending;
  logic [N-1:0] write_pending;
  logic [N-1:0] entry_full;
  logic [31:0]  entry_address [N];
  logic [1:0]   entry_source [N];

  // Payload fields by bit, one column across the entries, for one-hot selection
  logic [31:0][N-1:0] address_column;
  logic [1:0][N-1:0]  source_column;
  logic [2:0][N-1:0]  desc_column;      // read descriptor
  logic [7:0][N-1:0]  use_column;       // read descriptor, and write descriptor of a step
  logic [5:0][N-1:0]  next_column;      // successor, valid once the tail bit has moved on

  // FREE SLOTS
  logic         slot_ready;             // alloc_slot may be written
  logic         next_slot_valid;

  // Yosys takes next_slot for a state machine and stalls extracting it.
  (* fsm_encoding = "none" *) logic [5:0] next_slot;

  assign reserved_slot = next_slot;

  // RELEASE
  logic         release_valid;
  logic [5:0]   release_slot;

  // ISSUE REGISTER
  logic         issue_loaded;
  logic [N-1:0] issue_onehot;

  // SOURCE PICK
  // Round robin from the source above the one loaded last. The pick has registers of its
  // own, apart from the widely loaded request_source, since lookup_region addresses the
  // table macro.
  logic [3:0]   source_valid;
  logic [3:0]   source_open;
  logic [3:0]   request_onehot;         // source in the request register
  logic [3:0]   source_above;           // sources above the one loaded last
  logic [3:0]   source_masked;
  logic [3:0]   pick_onehot;
  logic [1:0]   pick;
  logic         pick_valid;
  logic [31:0]  pick_address;
  logic         need_refresh;
  logic         window_fell;
  logic         load;

  assign source_valid = {sw_valid, mg_valid, hw_valid, hr_valid};
  assign source_open = source_valid & ~(request_valid ? request_onehot : 4'b0000);
  assign source_masked = source_open & source_above;

  function automatic logic [3:0] sources_below(input logic [2:0] sources);
    return {|sources[2:0], |sources[1:0], sources[0], 1'b0};
  endfunction

  assign pick_onehot = source_masked != '0 ? source_masked & ~sources_below(source_masked[2:0])
                                           : source_open & ~sources_below(source_open[2:0]);

  assign pick_valid = source_open != '0;
  assign pick = {pick_onehot[3] | pick_onehot[2], pick_onehot[3] | pick_onehot[1]};
  assign pick_address = ({32{pick_onehot[0]}} & hr_addr)
                      | ({32{pick_onehot[1]}} & hw_addr)
                      | ({32{pick_onehot[2]}} & mg_addr)
                      | ({32{pick_onehot[3]}} & {window_region, window_pointer[23:0]});

  // A request held across the close of a sweep window may carry a descriptor read
  // before the table write, so it is looked up again before it is placed.
  assign window_fell = window_was_active && !window_active;
  assign need_refresh = request_valid && !request_fresh && (request_stale || window_fell);

  // COMPARE
  logic [N-1:0] payload_write;
  logic [N-1:0] target;
  logic [N-1:0] address_hit;
  logic [N-1:0] tail_match;
  logic [N-1:0] tail_hit;
  logic [N-1:0] retire_all;
  logic [N-1:0] drain_all;
  logic [N-1:0] open_match;
  logic [N-1:0] tail_link;
  logic         any_tail;
  logic         fold;
  logic         request_merge;

  for (genvar i = 0; i < N; i++) begin : g_compare
    assign address_hit[i] = entry_address[i] == compare_address[i / QUARTER];
  end

  // An entry is open only until its drain starts, and it retires later, so a retiring
  // entry is never open. The fold decision and its slot are therefore taken without the
  // retire bits, which arrive late, and only the link uses them. retire_take follows a
  // port input, so it selects between two finished link decisions. drain_take settles
  // late in the drain's D0 selection and selects between two fold decisions likewise.
  assign request_merge = request_source == MERGE;
  assign retire_all = retire | (retire_take ? retire_offer : '0);
  assign drain_all = drain_start | (drain_take ? drain_offer : '0);
  assign tail_match = address_hit & entry_tail;
  assign tail_hit = tail_match & ~retire_all;
  assign open_match = tail_match & entry_open & ~drain_start;
  assign any_tail = retire_take ? |(tail_match & ~retire & ~retire_offer) : |(tail_match & ~retire);
  assign fold = request_merge && (drain_take ? |(open_match & ~drain_offer) : |open_match);
  assign fold_slot = encode(tail_match);

  // WINDOW COMPARE AHEAD
  // P moves only when a step is placed here, or when the window opens. The request of
  // the next cycle is therefore compared with P and P + 1 a cycle early, and nothing is
  // placed in the cycle in which the window opens.
  logic [31:0] next_address;
  logic        request_in_region;
  logic        request_below;            // offset below P
  logic        request_below_next;       // offset below P + 1
  logic        stepped;                  // P advanced at the last edge
  logic        window_rose;

  assign next_address = load ? pick_address : request_address;
  assign window_rose = window_active && !window_was_active;

  always_ff @(posedge clk) begin
    request_in_region <= next_address[31:24] == window_region;
    request_below <= {1'b0, next_address[23:0]} < window_pointer;
    request_below_next <= {1'b0, next_address[23:0]} <= window_pointer;
    stepped <= sw_ready;
  end

  // DESCRIPTOR
  logic [2:0] table_desc;
  logic       offset_below;
  logic       in_window;
  logic       drop;
  logic       drop_table;
  logic       drop_new;
  logic [7:0] use_mask;

  assign table_desc = request_fresh ? lookup_desc : request_held_desc;
  assign offset_below = stepped ? request_below_next : request_below;
  assign in_window = window_active && request_source != SWEEP && request_in_region && offset_below;
  assign alloc_desc = in_window ? window_new_desc : table_desc;
  assign drop_table = !desc_fields[table_desc][request_field];
  assign drop_new = !desc_fields[window_new_desc][request_field];
  assign drop = request_merge && (in_window ? drop_new : drop_table);

  always_comb begin
    use_mask = 8'(1) << alloc_desc;
    if (request_source == SWEEP)
      use_mask[window_new_desc] = 1'b1;
  end

  // PLACEMENT
  logic         placed;
  logic         alloc;
  logic [N-1:0] alloc_here;
  logic         request_read_first;
  logic         request_full_write;

  assign target = decode(alloc_slot);
  assign placed = request_valid && alloc_ready && slot_ready && !need_refresh && !window_rose;
  assign alloc = placed && !(request_merge && (drop || fold));
  assign alloc_here = alloc ? target : '0;

  // Fold and link are decided per entry, since at most one entry hits with its tail bit.
  assign tail_link = placed ? tail_hit & ~({N{request_merge}} & ({N{drop}} | (entry_open & ~drain_all)))
                            : '0;

  assign alloc_valid = alloc;
  assign alloc_source = request_source;
  assign fold_valid = placed && request_merge && !drop && fold;
  assign field_drop = placed && drop;

  assign hr_ready = placed && request_source == HOST_READ;
  assign hw_ready = placed && request_source == HOST_WRITE;
  assign mg_ready = placed && request_source == MERGE;
  assign sw_ready = placed && request_source == SWEEP;

  assign request_full_write = request_source == HOST_WRITE && request_full;
  assign request_read_first = !request_full_write;

  // LOOKUP AND LOAD
  logic request_empties;

  assign request_empties = !request_valid || placed;
  assign load = pick_valid && lookup_grant && request_empties;
  assign lookup_valid = need_refresh || (pick_valid && request_empties);
  assign lookup_region = need_refresh ? request_address[31:24] : pick_address[31:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_fresh <= 1'b0;
      request_stale <= 1'b0;
      request_onehot <= '0;
      source_above <= '0;
      window_was_active <= 1'b0;
    end else begin
      window_was_active <= window_active;
      request_fresh <= load || (need_refresh && lookup_grant);
      if (load) begin
        request_valid <= 1'b1;
        request_stale <= 1'b0;
        request_onehot <= pick_onehot;
        source_above <= ~sources_below(pick_onehot[2:0]) & ~pick_onehot;
      end else if (placed) begin
        request_valid <= 1'b0;
      end else if (need_refresh) begin
        request_stale <= !lookup_grant;
      end
    end
  end

  logic request_clk;

  mdp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= pick_address;
    request_source <= pick;
    request_field <= mg_field;
    request_full <= hw_full;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic copy_clk;

    mdp_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      compare_address[c] <= pick_address;
    end
  end

  always_ff @(posedge clk) begin
    if (request_fresh)
      request_held_desc <= lookup_desc;
  end

  // FREE SLOTS AND RESERVATION
  logic [N-1:0] free;
  logic [N-1:0] free_first;
  logic         free_any;
  logic [5:0]   free_slot;
  logic         hw_need;
  logic         next_need;
  logic [5:0]   next_slot_new;
  logic         next_slot_valid_new;
  logic         next_hw;

  assign free = ~entry_valid & ~entry_held & ~entry_due
                & ~(next_slot_valid ? decode(next_slot) : '0)
                & ~(hw_slot_valid ? decode(hw_slot) : '0);
  // Slots are reserved round robin, from the one after the slot reserved last. The drain
  // also takes lines round robin, so the lines of a stream leave about in the order in which
  // they came, and a sweep step is not held a whole turn of the slots behind later steps.
  logic [N-1:0] free_after;             // slots above the one reserved last
  logic [N-1:0] free_above;
  logic [N-1:0] free_beyond;            // slots above the pick
  logic         free_taken;

  assign free_above = free & free_after;
  assign free_beyond = free_above != '0 ? below(free_above) : below(free);
  assign free_first = (free_above != '0 ? free_above : free) & ~free_beyond;
  assign free_any = |free;
  assign free_slot = encode(free_first);

  // The reservation is refilled first. Allocation waits a cycle when both need a slot.
  assign hw_need = !hw_slot_valid || hw_take;
  assign next_need = !next_slot_valid || (alloc && request_source != HOST_WRITE);

  always_comb begin
    next_slot_new = next_slot;
    next_slot_valid_new = next_slot_valid;
    if (next_need) begin
      next_slot_new = free_slot;
      next_slot_valid_new = free_any && !hw_need;
    end
  end

  assign free_taken = free_any && (hw_need || next_need);

  assign next_hw = load ? pick == HOST_WRITE : request_valid && !placed && request_source == HOST_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_slot_valid <= 1'b0;
      next_slot_valid <= 1'b0;
      free_after <= '0;
      slot_ready <= 1'b0;
    end else begin
      if (hw_need)
        hw_slot_valid <= free_any;
      if (free_taken)
        free_after <= free_beyond;
      next_slot_valid <= next_slot_valid_new;
      if (load && pick == HOST_WRITE)
        slot_ready <= 1'b1;
      else if (!next_hw)
        slot_ready <= next_slot_valid_new;
    end
  end

  // alloc_slot is the write-buffer address of the allocation, so it comes from a flop.
  always_ff @(posedge clk) begin
    if (hw_need)
      hw_slot <= free_slot;
    next_slot <= next_slot_new;
    if (load && pick == HOST_WRITE)
      alloc_slot <= hw_held_slot;
    else if (!next_hw)
      alloc_slot <= next_slot_new;
  end

  // RELEASE
  // A retiring entry with a successor stays out of the free list until it is picked
  // here, one per cycle. Its link is read as it is picked, and the successor is
  // released in the next cycle.
  logic [N-1:0] due_first;
  logic         due_any;
  logic [5:0]   due_next;
  logic [N-1:0] release_match;

  mdp_tracker_pick #(
    .WIDTH (N)
  ) u_release_pick (
    .clk      (clk),
    .rst_n    (rst_n),
    .requests (entry_due),
    .advance  (1'b1),
    .pick     (due_first),
    .any      (due_any)
  );

  for (genvar b = 0; b < 6; b++) begin : g_due_next
    assign due_next[b] = |(due_first & next_column[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= due_any;
  end

  always_ff @(posedge clk) begin
    release_slot <= due_next;
  end

  assign release_match = release_valid ? decode(release_slot) & entry_waiting : '0;

  // SCHEDULER REQUESTS
  // The candidates are registered a cycle ahead of the pick. A slot sent meanwhile is
  // still in the issue register and is left out there.
  logic [N-1:0] exclude;
  logic [N-1:0] write_candidates;
  logic [N-1:0] read_candidates;
  logic [N-1:0] candidates;
  logic         candidates_write;
  logic [N-1:0] open_candidates;
  logic [N-1:0] issue_pick;
  logic         issue_any;
  logic         sent;
  logic         issue_load;
  logic [N-1:0] sent_read;
  logic [N-1:0] sent_write;

  assign exclude = issue_loaded ? issue_onehot : '0;
  assign write_candidates = write_pending & ~exclude;
  assign read_candidates = read_hold ? '0 : read_pending & ~exclude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates <= '0;
      candidates_write <= 1'b0;
    end else begin
      candidates <= |write_candidates ? write_candidates : read_candidates;
      candidates_write <= |write_candidates;
    end
  end

  // Writes go first, then round robin.
  assign open_candidates = candidates & ~exclude;

  mdp_tracker_pick #(
    .WIDTH (N)
  ) u_issue_pick (
    .clk      (clk),
    .rst_n    (rst_n),
    .requests (open_candidates),
    .advance  (issue_load),
    .pick     (issue_pick),
    .any      (issue_any)
  );

  // A read waiting in the issue register steps aside while read_hold is high, so that writes go on.
  assign issue_valid = issue_loaded && (issue_write || !read_hold);
  assign sent = issue_valid && issue_ready;
  assign issue_load = !issue_loaded || sent || (!issue_write && read_hold);
  assign sent_read = sent && !issue_write ? issue_onehot : '0;
  assign sent_write = sent && issue_write ? issue_onehot : '0;
  assign issue_slot = encode(issue_onehot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_loaded <= 1'b0;
      issue_onehot <= '0;
    end else if (issue_load) begin
      issue_loaded <= issue_any;
      if (issue_any)
        issue_onehot <= issue_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load)
      issue_write <= candidates_write;
  end

  for (genvar b = 0; b < 32; b++) begin : g_issue_addr
    assign issue_addr[b] = |(issue_onehot & address_column[b]);
  end

  // ENTRY CONTROL
  logic [N-1:0] entry_read_first;
  logic [N-1:0] entry_full_write;

  for (genvar i = 0; i < N; i++) begin : g_kind
    assign entry_full_write[i] = entry_source[i] == HOST_WRITE && entry_full[i];
    assign entry_read_first[i] = !entry_full_write[i];
  end

  // Retries and the retire offer follow host_rrsp_ready, so the rest of the next read
  // pending set is a kept wire that they only mask and extend. An entry allocated or
  // released in this cycle never retires in it, so masking those bits too is harmless.
  (* keep *) logic [N-1:0] read_pending_rest;

  assign read_pending_rest = (read_pending & ~sent_read)
                           | (!any_tail && request_read_first ? alloc_here : '0)
                           | (release_match & entry_read_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      lines_none <= 1'b1;
      entry_tail <= '0;
      entry_open <= '0;
      entry_waiting <= '0;
      entry_held <= '0;
      entry_due <= '0;
      read_pending <= '0;
      write_pending <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire_all) | alloc_here;
      lines_none <= entry_valid == '0 && !alloc;
      entry_tail <= (entry_tail & ~retire_all & ~tail_link) | alloc_here;
      entry_open <= (entry_open & ~retire_all & ~drain_all) | (request_merge ? alloc_here : '0);
      entry_waiting <= (entry_waiting & ~release_match) | (any_tail ? alloc_here : '0);
      entry_held <= (entry_held & ~alloc_here) | (hw_take && hw_slot_valid ? decode(hw_slot) : '0);
      entry_due <= (entry_due & ~due_first) | (retire_all & entry_valid & ~entry_tail);
      read_pending <= (read_pending_rest & ~retire_all) | retry;
      write_pending <= (write_pending & ~sent_write & ~retire_all)
                       | (!any_tail && request_full_write ? alloc_here : '0)
                       | (release_match & entry_full_write)
                       | write_ready;
    end
  end

  // ENTRY PAYLOAD
  // Written whenever the request targets the slot, allocated or not. A slot that is not
  // allocated stays invalid, so the copy is harmless and the gate enable stays off the
  // compare. Likewise every tail entry takes alloc_slot as its link in each cycle of a
  // request, and keeps it from the cycle in which its tail bit moves on.
  logic [N-1:0] link_write;

  assign payload_write = request_valid && slot_ready ? target : '0;
  assign link_write = request_valid && slot_ready ? entry_tail : '0;

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        entry_clk;
    logic        link_clk;
    logic [31:0] address;
    logic [1:0]  source;
    logic        full;
    logic [2:0]  desc;
    logic [7:0]  use_bits;
    logic [5:0]  next;

    mdp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (payload_write[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    mdp_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_write[i]),
      .test_enable (scan_en),
      .gclk        (link_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= request_address;
      source <= request_source;
      full <= request_full;
      desc <= alloc_desc;
      use_bits <= use_mask;
    end

    always_ff @(posedge link_clk) begin
      next <= alloc_slot;
    end

    assign entry_address[i] = address;
    assign entry_source[i] = source;
    assign entry_full[i] = full;

    for (genvar b = 0; b < 32; b++) begin : g_address
      assign address_column[b][i] = address[b];
    end
    for (genvar b = 0; b < 8; b++) begin : g_use
      assign use_column[b][i] = use_bits[b];
    end
    for (genvar b = 0; b < 6; b++) begin : g_next
      assign next_column[b][i] = next[b];
    end
    for (genvar b = 0; b < 3; b++) begin : g_desc
      assign desc_column[b][i] = desc[b];
    end
    for (genvar b = 0; b < 2; b++) begin : g_source
      assign source_column[b][i] = source[b];
    end
  end

  // SLOT LOOKUP
  logic [N-1:0] cmd_select;

  assign cmd_select = decode(cmd_slot);

  for (genvar b = 0; b < 3; b++) begin : g_cmd_desc
    assign cmd_desc[b] = |(cmd_select & desc_column[b]);
  end
  for (genvar b = 0; b < 2; b++) begin : g_cmd_source
    assign cmd_source[b] = |(cmd_select & source_column[b]);
  end
  for (genvar b = 0; b < 8; b++) begin : g_in_use
    assign desc_in_use[b] = |(entry_valid & use_column[b]);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (request_valid)
        assert ((tail_hit & (tail_hit - 1'b1)) == '0);
      if (alloc)
        assert (!entry_valid[alloc_slot] && !entry_due[alloc_slot]);
      if (alloc && request_source == HOST_WRITE)
        assert (entry_held[alloc_slot]);
      if (alloc && request_source != HOST_WRITE)
        assert (!entry_held[alloc_slot] && !(hw_slot_valid && hw_slot == alloc_slot));
      if (hw_take)
        assert (hw_slot_valid);
      assert ((retire_all & ~entry_valid) == '0);
      assert ((retire_all & entry_open) == '0);
      assert ((retire_all & entry_waiting) == '0);
      assert ((retire_all & (read_pending | write_pending)) == '0);
      assert ((retire_offer & (retire_offer - 1'b1)) == '0);
      assert (!release_valid || (decode(release_slot) & entry_waiting) != '0);
      assert ((entry_valid & entry_held) == '0);
    end
  end

endmodule
