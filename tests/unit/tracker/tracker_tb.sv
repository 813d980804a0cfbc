// Unit testbench of the request tracker and the sweeper, with a model of the top around them.
module tracker_tb #(
  parameter int LINES = 48
);

  localparam int SLOTS = 64;

  localparam int HOST_READ = 0;
  localparam int HOST_WRITE = 1;
  localparam int MERGE = 2;
  localparam int SWEEP = 3;

  // Phases of a slot in the model of the top
  localparam int FREE = 0;
  localparam int NEED_READ = 1;      // waiting for its read request
  localparam int READ_OUT = 2;       // read sent, data on its way
  localparam int MERGING = 3;        // read data being merged
  localparam int NEED_WRITE = 4;
  localparam int WRITE_OUT = 5;
  localparam int HELD = 6;           // host write beats in the slot

  // CLOCK
  logic clk = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below_limit(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below_limit(100) < percent;
  endfunction

  // DEVICE UNDER TEST
  logic             rst_n = 1'b0;
  logic             hr_valid = 1'b0;
  logic             hr_ready;
  logic [31:0]      hr_addr = '0;
  logic             hw_slot_valid;
  logic [5:0]       hw_slot;
  logic             hw_take = 1'b0;
  logic             hw_valid = 1'b0;
  logic             hw_ready;
  logic [31:0]      hw_addr = '0;
  logic [5:0]       hw_held_slot = '0;
  logic             hw_full = 1'b0;
  logic             mg_valid = 1'b0;
  logic             mg_ready;
  logic [31:0]      mg_addr = '0;
  logic [1:0]       mg_field = '0;
  logic             sw_valid;
  logic             sw_ready;
  logic             window_active;
  logic [7:0]       window_region;
  logic [24:0]      window_pointer;
  logic [2:0]       window_old_desc;
  logic [2:0]       window_new_desc;
  logic             lookup_valid;
  logic [7:0]       lookup_region;
  logic             lookup_grant;
  logic [2:0]       lookup_desc = '0;
  logic [7:0][2:0]  desc_fields = '0;
  logic             alloc_ready = 1'b0;
  logic             alloc_valid;
  logic [1:0]       alloc_source;
  logic [5:0]       alloc_slot;
  logic [2:0]       alloc_desc;
  logic             fold_valid;
  logic [5:0]       fold_slot;
  logic             field_drop;
  logic             issue_valid;
  logic             issue_ready = 1'b0;
  logic             issue_write;
  logic [31:0]      issue_addr;
  logic [5:0]       issue_slot;
  logic             read_hold = 1'b0;
  logic [LINES-1:0] write_ready = '0;
  logic [LINES-1:0] retry = '0;
  logic [LINES-1:0] drain_start = '0;
  logic [LINES-1:0] retire = '0;
  logic [5:0]       cmd_slot = '0;
  logic [2:0]       cmd_desc;
  logic [1:0]       cmd_source;
  logic [7:0]       desc_in_use;

  logic             sweep_start = 1'b0;
  logic [7:0]       sweep_region = '0;
  logic [2:0]       sweep_desc = '0;
  logic [24:0]      sweep_offset = '0;
  logic             sweep_busy;
  logic             sweep_done;
  logic             table_valid;
  logic             table_write;
  logic [7:0]       table_region;
  logic [2:0]       table_wdesc;
  logic             table_grant;
  logic [2:0]       table_rdesc = '0;
  logic [7:0]       sweep_in_use;

  mdp_tracker #(.TRACKED_LINES(LINES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .lookup_desc     (lookup_desc),
    .desc_fields     (desc_fields),
    .alloc_ready     (alloc_ready),
    .alloc_valid     (alloc_valid),
    .alloc_source    (alloc_source),
    .alloc_slot      (alloc_slot),
    .alloc_desc      (alloc_desc),
    .fold_valid      (fold_valid),
    .fold_slot       (fold_slot),
    .field_drop      (field_drop),
    .issue_valid     (issue_valid),
    .issue_ready     (issue_ready),
    .issue_write     (issue_write),
    .issue_addr      (issue_addr),
    .issue_slot      (issue_slot),
    .read_hold       (read_hold),
    .write_ready     (write_ready),
    .retry           (retry),
    .drain_start     (drain_start),
    .retire          (retire),
    .cmd_slot        (cmd_slot),
    .cmd_desc        (cmd_desc),
    .cmd_source      (cmd_source),
    .desc_in_use     (desc_in_use)
  );

  // A step counts as written one cycle after its write request is taken.
  logic       write_sent = 1'b0;
  logic [5:0] write_sent_slot = '0;

  always_ff @(posedge clk) begin
    write_sent <= issue_valid && issue_ready && issue_write;
    write_sent_slot <= issue_slot;
  end

  mdp_sweeper #(.TRACKED_LINES(LINES)) u_sweeper (
    .clk                (clk),
    .rst_n              (rst_n),
    .record_rst_n       (rst_n),
    .start              (sweep_start),
    .resume             (1'b0),
    .start_region       (sweep_region),
    .start_desc         (sweep_desc),
    .start_offset       (sweep_offset),
    .busy               (sweep_busy),
    .done               (sweep_done),
    .finish             (),
    .sw_valid           (sw_valid),
    .sw_ready           (sw_ready),
    .step_slot          (alloc_slot),
    .written            (write_sent),
    .written_slot       (write_sent_slot),
    .poisoned           (1'b0),
    .record_interrupted (),
    .record_region      (),
    .record_old_desc    (),
    .record_new_desc    (),
    .record_low         (),
    .record_retired     (),
    .record_poisoned    (),
    .window_active   (window_active),
    .window_region   (window_region),
    .window_pointer  (window_pointer),
    .window_old_desc (window_old_desc),
    .window_new_desc (window_new_desc),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_region    (table_region),
    .table_wdesc     (table_wdesc),
    .table_grant     (table_grant),
    .table_rdesc     (table_rdesc),
    .desc_in_use     (sweep_in_use)
  );

  // KNOBS
  // Percentages of the random traffic and of the model's choices, set by each test
  int  offer_percent = 0;
  int  take_percent = 40;
  int  full_percent = 50;
  int  retry_percent = 0;
  int  drop_percent = 0;
  int  alloc_ready_percent = 100;
  int  issue_ready_percent = 100;
  int  grant_percent = 100;
  int  table_grant_percent = 100;
  int  hold_percent = 0;         // chance per cycle that read_hold flips
  int  delay_limit = 12;
  int  force_alloc_ready = -1;   // -1 random, else the value
  int  force_read_hold = -1;
  bit  sweeps_on = 1'b0;
  int  region_count = 3;

  // Lines of the random traffic, with the swept region's lines around its end
  int unsigned pool [$];

  // STATE OF THE MODEL
  bit          live [SLOTS];
  int          phase [SLOTS];
  int          kind [SLOTS];
  bit          full [SLOTS];
  int unsigned line [SLOTS];
  longint      order [SLOTS];
  int          read_desc [SLOTS];
  int          write_desc [SLOTS];
  int          timer [SLOTS];
  bit          attempt [SLOTS];
  bit          open_merge [SLOTS];
  bit          hold [SLOTS];            // a test drives this slot's events itself
  bit          kick [SLOTS];            // take the held step now
  bit          quiet [SLOTS];           // no retry and no drop for this slot
  int          update_mask [SLOTS];
  int          update_value [SLOTS][3];
  int          expect_fields [SLOTS][3];
  int          content [SLOTS][3];
  longint      placed_at [SLOTS];
  longint      issued_at [SLOTS];
  longint      retired_at [SLOTS];
  longint      next_order = 0;

  typedef int fields_t [3];
  fields_t     memory_fields [int unsigned];
  int          memory_layout [int unsigned];
  fields_t     golden_fields [int unsigned];
  bit          tainted [int unsigned];

  int          table_desc [256];
  int          base_desc [256];
  bit          golden_active = 1'b0;
  int          golden_region = 0;
  int          golden_new = 0;
  longint      golden_pointer = 0;
  bit          window_seen = 1'b0;
  int          quiet_region = -1;
  longint      quiet_below = 0;

  // Sources of the model
  int          hr_value [3];
  int          hw_value [3];
  int          mg_value = 0;
  int          held_slots [$];
  int          offered_slot = -1;
  int unsigned hr_queue [$];
  int unsigned hw_queue [$];
  bit          hw_full_queue [$];
  int          hw_value_queue [$];
  int unsigned mg_queue [$];
  int          mg_field_queue [$];
  int          mg_value_queue [$];

  // One-shot requests from a test, applied at the next edge
  bit          request_start = 1'b0;
  int          request_start_region = 0;
  int          request_start_desc = 0;
  longint      request_start_offset = 0;

  // Counters and errors
  int          errors = 0;
  string       first_error = "";
  longint      allocations = 0;
  longint      folds = 0;
  longint      drops = 0;
  longint      issues = 0;
  longint      retires = 0;
  longint      steps = 0;
  longint      sweeps_done = 0;
  longint      last_progress = 0;
  bit          order_check_on = 1'b1;
  bit          trace = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 5)
      $display("  cycle %0d: %s", cycle, message);
    if (first_error == "")
      first_error = message;
  endtask

  // HELPERS
  function automatic int region_of(input int unsigned address);
    return int'(address >> 24);
  endfunction

  function automatic longint offset_of(input int unsigned address);
    return longint'(address & 32'h00FF_FFFF);
  endfunction

  function automatic int golden_desc(input int unsigned address, input bit step);
    if (!step && golden_active && region_of(address) == golden_region
        && offset_of(address) < golden_pointer)
      return golden_new;
    return base_desc[region_of(address)];
  endfunction

  task automatic touch_line(input int unsigned address);
    fields_t zero;
    zero = '{0, 0, 0};
    if (!memory_fields.exists(address)) begin
      memory_fields[address] = zero;
      golden_fields[address] = zero;
      memory_layout[address] = base_desc[region_of(address)];
      tainted[address] = 1'b0;
    end
  endtask

  task automatic set_field(input int unsigned address, input int field, input int value);
    fields_t updated;
    updated = golden_fields[address];
    updated[field] = value;
    golden_fields[address] = updated;
  endtask

  // Youngest live entry of a line, or -1
  function automatic int tail_of(input int unsigned address);
    int youngest;
    youngest = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (live[s] && line[s] == address && (youngest < 0 || order[s] > order[youngest]))
        youngest = s;
    end
    return youngest;
  endfunction

  function automatic bit older_live(input int slot);
    for (int s = 0; s < SLOTS; s++) begin
      if (live[s] && s != slot && line[s] == line[slot] && order[s] < order[slot])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit line_busy(input int unsigned address);
    for (int s = 0; s < SLOTS; s++) begin
      if (live[s] && line[s] == address)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int live_count();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      count += int'(live[s]);
    end
    return count;
  endfunction

  function automatic bit quiet_line(input int unsigned address);
    return quiet_region >= 0 && region_of(address) == quiet_region && offset_of(address) < quiet_below;
  endfunction

  function automatic int unsigned pick_line();
    int unsigned address;
    for (int attempt_count = 0; attempt_count < 8; attempt_count++) begin
      address = pool[below_limit(pool.size())];
      if (!quiet_line(address))
        return address;
    end
    return pool[0];
  endfunction

  // CHECKS BEFORE THE EDGE'S EVENTS
  task automatic check_outputs();
    logic [7:0] expected_use;
    int         ready_count;
    expected_use = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (live[s]) begin
        expected_use[read_desc[s]] = 1'b1;
        if (kind[s] == SWEEP)
          expected_use[write_desc[s]] = 1'b1;
      end
    end
    if (desc_in_use !== expected_use)
      fail($sformatf("desc_in_use %b, live entries give %b", desc_in_use, expected_use));

    if (live[cmd_slot] && (int'(cmd_desc) != read_desc[cmd_slot] || int'(cmd_source) != kind[cmd_slot]))
      fail($sformatf("slot %0d looked up as descriptor %0d source %0d", cmd_slot, cmd_desc, cmd_source));

    if (issue_valid && !issue_write && read_hold)
      fail("read offered while read_hold is high");

    ready_count = int'(hr_ready) + int'(hw_ready) + int'(mg_ready) + int'(sw_ready);
    if (ready_count > 1)
      fail("two sources placed in one cycle");
    if (int'(alloc_valid) + int'(fold_valid) + int'(field_drop) != ready_count)
      fail("placement without exactly one of allocation, fold and drop");
    if (hw_slot_valid && live[hw_slot])
      fail($sformatf("reserved slot %0d is live", hw_slot));
  endtask

  // EVENTS OF THIS EDGE
  task automatic take_events();
    for (int s = 0; s < LINES; s++) begin
      if (drain_start[s])
        open_merge[s] = 1'b0;
    end
    for (int s = 0; s < LINES; s++) begin
      if (retire[s]) begin
        if (!live[s])
          fail($sformatf("retire of slot %0d, which is not live", s));
        live[s] = 1'b0;
        phase[s] = FREE;
        retired_at[s] = cycle;
        retires++;
        last_progress = cycle;
        if (tainted[line[s]] && !line_busy(line[s])) begin
          golden_fields[line[s]] = memory_fields[line[s]];
          tainted[line[s]] = 1'b0;
        end
      end
    end
  endtask

  task automatic take_window();
    if (trace && window_active != window_seen)
      $display("  %0d window %0d region %h pointer %h new %0d", cycle, window_active, window_region,
               window_pointer, window_new_desc);
    if (window_active && !window_seen) begin
      golden_active = 1'b1;
      golden_region = int'(window_region);
      golden_new = int'(window_new_desc);
      golden_pointer = longint'(window_pointer);
      for (int p = 0; p < pool.size(); p++) begin
        touch_line(pool[p]);
      end
      foreach (memory_layout[address]) begin
        if (region_of(address) == golden_region && offset_of(address) < golden_pointer)
          memory_layout[address] = golden_new;
      end
      quiet_region = -1;
      if (golden_pointer == 64'h100_0000) begin
        base_desc[golden_region] = golden_new;
        golden_active = 1'b0;
        sweeps_done++;
      end
    end
    window_seen = window_active;
  endtask

  task automatic place(input int source, input int unsigned address, input int field, input int value,
                       input int values [3], input bit is_full, input int held);
    int tail;
    int expected;
    int slot;
    bit has_field;
    touch_line(address);
    tail = tail_of(address);
    expected = golden_desc(address, source == SWEEP);
    if (trace)
      $display("  %0d place source %0d line %h alloc %0d slot %0d desc %0d fold %0d drop %0d tail %0d",
               cycle, source, address, alloc_valid, alloc_slot, alloc_desc, fold_valid, field_drop, tail);
    has_field = source != MERGE || desc_fields[expected][field];

    if (source == SWEEP) begin
      if (!golden_active || region_of(address) != golden_region || offset_of(address) != golden_pointer)
        fail($sformatf("sweep step for %h, model pointer %h", address, golden_pointer));
    end

    if (field_drop) begin
      drops++;
      if (has_field)
        fail($sformatf("update of field %0d dropped under descriptor %0d, which holds it", field, expected));
      return;
    end

    if (source == MERGE && !has_field)
      fail($sformatf("update of field %0d placed under descriptor %0d, which lacks it", field, expected));

    if (fold_valid) begin
      folds++;
      slot = int'(fold_slot);
      if (source != MERGE)
        fail("fold of a request that is not a merge");
      if (slot != tail)
        fail($sformatf("fold into slot %0d, tail of line %h is %0d", slot, address, tail));
      else if (kind[slot] != MERGE || !open_merge[slot])
        fail($sformatf("fold into slot %0d, which is not an open merge", slot));
      set_field(address, field, value);
      update_mask[slot] |= 1 << field;
      update_value[slot][field] = value;
      expect_fields[slot] = golden_fields[address];
      return;
    end

    // allocation
    allocations++;
    last_progress = cycle;
    slot = int'(alloc_slot);
    if (slot >= LINES)
      fail($sformatf("allocation into slot %0d beyond the table", slot));
    if (live[slot])
      fail($sformatf("allocation into live slot %0d", slot));
    if (source == HOST_WRITE && slot != held)
      fail($sformatf("host write allocated into %0d, held in %0d", slot, held));
    if (source != HOST_WRITE && phase[slot] == HELD)
      fail($sformatf("allocation into held slot %0d", slot));
    if (int'(alloc_source) != source)
      fail("allocation reports the wrong source");
    if (int'(alloc_desc) != expected)
      fail($sformatf("%0d to %h allocated under descriptor %0d, expected %0d", source, address, alloc_desc, expected));
    if (source == MERGE && tail >= 0 && kind[tail] == MERGE && open_merge[tail])
      fail($sformatf("merge to %h allocated behind open merge %0d instead of folding", address, tail));

    live[slot] = 1'b1;
    kind[slot] = source;
    full[slot] = is_full;
    line[slot] = address;
    order[slot] = next_order++;
    read_desc[slot] = int'(alloc_desc);
    write_desc[slot] = source == SWEEP ? golden_new : int'(alloc_desc);
    attempt[slot] = 1'b0;
    open_merge[slot] = source == MERGE;
    update_mask[slot] = 0;
    placed_at[slot] = cycle;
    issued_at[slot] = -1;
    phase[slot] = source == HOST_WRITE && is_full ? NEED_WRITE : NEED_READ;
    case (source)
      HOST_WRITE: begin
        golden_fields[address] = values;
        update_mask[slot] = 7;
        update_value[slot] = values;
      end
      MERGE: begin
        set_field(address, field, value);
        update_mask[slot] = 1 << field;
        update_value[slot][field] = value;
      end
      default: ;
    endcase
    expect_fields[slot] = golden_fields[address];

    if (source == SWEEP) begin
      steps++;
      golden_pointer++;
      if (golden_pointer == 64'h100_0000) begin
        base_desc[golden_region] = golden_new;
        golden_active = 1'b0;
        sweeps_done++;
      end
    end
  endtask

  task automatic take_placements();
    int values [3];
    if (hr_ready) begin
      place(HOST_READ, hr_addr, 0, 0, values, 1'b0, -1);
    end
    if (hw_ready) begin
      values = hw_value;
      place(HOST_WRITE, hw_addr, 0, 0, values, hw_full, int'(hw_held_slot));
      if (offered_slot != int'(hw_held_slot))
        fail("host write placed for a slot that was not offered");
      offered_slot = -1;
    end
    if (mg_ready) begin
      place(MERGE, mg_addr, int'(mg_field), mg_value, values, 1'b0, -1);
    end
    if (sw_ready) begin
      place(SWEEP, {window_region, window_pointer[23:0]}, 0, 0, values, 1'b0, -1);
    end
  endtask

  task automatic take_issue();
    int s;
    if (!(issue_valid && issue_ready))
      return;
    issues++;
    last_progress = cycle;
    s = int'(issue_slot);
    if (s >= SLOTS || !live[s]) begin
      fail($sformatf("request for slot %0d, which is not live", s));
      return;
    end
    if (issue_addr != line[s])
      fail($sformatf("request for slot %0d with address %h, line %h", s, issue_addr, line[s]));
    if (order_check_on && older_live(s))
      fail($sformatf("slot %0d (line %h) sent while an older entry of its line is live", s, line[s]));
    if (issue_write) begin
      if (phase[s] != NEED_WRITE)
        fail($sformatf("write for slot %0d in phase %0d", s, phase[s]));
      if (kind[s] == HOST_WRITE && full[s])
        content[s] = update_value[s];
      for (int f = 0; f < 3; f++) begin
        if (kind[s] != SWEEP && update_mask[s][f])
          content[s][f] = update_value[s][f];
      end
      if (!tainted[line[s]] && content[s] != expect_fields[s])
        fail($sformatf("slot %0d writes fields %p to %h, expected %p", s, content[s], line[s], expect_fields[s]));
      memory_fields[line[s]] = content[s];
      memory_layout[line[s]] = write_desc[s];
      phase[s] = WRITE_OUT;
    end else begin
      if (phase[s] != NEED_READ)
        fail($sformatf("read for slot %0d in phase %0d", s, phase[s]));
      if (memory_layout[line[s]] != read_desc[s])
        fail($sformatf("slot %0d reads %h under descriptor %0d, written under %0d",
                       s, line[s], read_desc[s], memory_layout[line[s]]));
      content[s] = memory_fields[line[s]];
      if (kind[s] == HOST_READ && !tainted[line[s]] && content[s] != expect_fields[s])
        fail($sformatf("host read of %h returns %p, expected %p", line[s], content[s], expect_fields[s]));
      phase[s] = READ_OUT;
    end
    if (issued_at[s] < 0)
      issued_at[s] = cycle;
    timer[s] = 1 + below_limit(delay_limit);
  endtask

  // MODEL OF THE TOP: SLOT EVENTS FOR THE NEXT CYCLE
  logic [LINES-1:0] next_retire;
  logic [LINES-1:0] next_drain;
  logic [LINES-1:0] next_write_ready;
  logic [LINES-1:0] next_retry;

  task automatic step_slots();
    next_retire = '0;
    next_drain = '0;
    next_write_ready = '0;
    next_retry = '0;
    for (int s = 0; s < LINES; s++) begin
      if (!live[s])
        continue;
      if (phase[s] == READ_OUT || phase[s] == MERGING || phase[s] == WRITE_OUT) begin
        if (timer[s] > 0)
          timer[s]--;
        if (timer[s] > 0 || (hold[s] && !kick[s]))
          continue;
        kick[s] = 1'b0;
        case (phase[s])
          READ_OUT: begin
            if (!attempt[s] && !quiet[s] && chance(retry_percent)) begin
              attempt[s] = 1'b1;
              next_retry[s] = 1'b1;
              phase[s] = NEED_READ;
            end else if (kind[s] == HOST_READ) begin
              next_retire[s] = 1'b1;
            end else begin
              if (kind[s] == MERGE)
                next_drain[s] = 1'b1;
              phase[s] = MERGING;
              timer[s] = 1 + below_limit(delay_limit);
            end
          end
          MERGING: begin
            if ((kind[s] == MERGE || kind[s] == HOST_WRITE) && !quiet[s] && chance(drop_percent)) begin
              tainted[line[s]] = 1'b1;
              next_retire[s] = 1'b1;
            end else begin
              next_write_ready[s] = 1'b1;
              phase[s] = NEED_WRITE;
            end
          end
          default: begin
            next_retire[s] = 1'b1;
          end
        endcase
      end
    end
  endtask

  // MODEL OF THE TOP: SOURCES FOR THE NEXT CYCLE
  task automatic step_sources();
    // host read
    if (hr_ready || !hr_valid) begin
      hr_valid <= 1'b0;
      if (hr_queue.size() > 0) begin
        hr_valid <= 1'b1;
        hr_addr <= hr_queue.pop_front();
      end else if (chance(offer_percent)) begin
        hr_valid <= 1'b1;
        hr_addr <= pick_line();
      end
    end

    // merge
    if (mg_ready || !mg_valid) begin
      mg_valid <= 1'b0;
      if (mg_queue.size() > 0) begin
        mg_valid <= 1'b1;
        mg_addr <= mg_queue.pop_front();
        mg_field <= 2'(mg_field_queue.pop_front());
        mg_value <= mg_value_queue.pop_front();
      end else if (chance(offer_percent)) begin
        mg_valid <= 1'b1;
        mg_addr <= pick_line();
        mg_field <= 2'(below_limit(3));
        mg_value <= 1 + below_limit(1000);
      end
    end

    // host write: take a reserved slot, then offer a write for it
    hw_take <= 1'b0;
    if (hw_take) begin
      held_slots.push_back(int'(hw_slot));
      if (live[hw_slot])
        fail($sformatf("slot %0d taken for a host write while live", hw_slot));
      phase[hw_slot] = HELD;
    end else if (hw_slot_valid && held_slots.size() + int'(offered_slot >= 0) < 2
                 && (hw_queue.size() > held_slots.size() || (offer_percent > 0 && chance(take_percent)))) begin
      hw_take <= 1'b1;
    end
    if (hw_ready || !hw_valid) begin
      hw_valid <= 1'b0;
      if (held_slots.size() > 0 && (hw_queue.size() > 0 || chance(offer_percent))) begin
        offered_slot = held_slots.pop_front();
        hw_valid <= 1'b1;
        hw_held_slot <= 6'(offered_slot);
        if (hw_queue.size() > 0) begin
          hw_addr <= hw_queue.pop_front();
          hw_full <= hw_full_queue.pop_front();
          hw_value[0] = hw_value_queue.pop_front();
        end else begin
          hw_addr <= pick_line();
          hw_full <= chance(full_percent);
          hw_value[0] = 1 + below_limit(1000);
        end
        hw_value[1] = hw_value[0] + 1000;
        hw_value[2] = hw_value[0] + 2000;
      end
    end
  endtask

  // REGION TABLE AND SWEEP CONTROL
  logic grant_allowed = 1'b0;
  logic table_allowed = 1'b0;

  assign lookup_grant = grant_allowed && !table_valid;
  assign table_grant = table_valid && table_allowed;

  task automatic step_table();
    lookup_desc <= 3'(below_limit(8));
    table_rdesc <= 3'(below_limit(8));
    if (table_valid && table_grant) begin
      if (table_write)
        table_desc[table_region] = int'(table_wdesc);
      else
        table_rdesc <= 3'(table_desc[table_region]);
    end else if (lookup_valid && lookup_grant) begin
      lookup_desc <= 3'(table_desc[lookup_region]);
    end
    grant_allowed <= chance(grant_percent);
    table_allowed <= chance(table_grant_percent);
  endtask

  task automatic step_sweep();
    sweep_start <= 1'b0;
    if (request_start && !sweep_busy && !sweep_start) begin
      request_start = 1'b0;
      sweep_start <= 1'b1;
      sweep_region <= 8'(request_start_region);
      sweep_desc <= 3'(request_start_desc);
      sweep_offset <= 25'(request_start_offset);
      quiet_region = request_start_region;
      quiet_below = request_start_offset;
    end else if (sweeps_on && !request_start && !sweep_busy && !sweep_start && quiet_region < 0 && chance(2)) begin
      request_start = 1'b1;
      request_start_region = 3;
      request_start_desc = below_limit(8);
      request_start_offset = chance(20) ? 64'h100_0000 : 64'hFF_FFF0 + longint'(below_limit(16));
    end
  endtask

  // Lines below the start offset must be idle when the window opens, since they are
  // taken to be in the new layout already.
  function automatic bit start_blocked();
    for (int s = 0; s < SLOTS; s++) begin
      if (live[s] && quiet_line(line[s]))
        return 1'b1;
    end
    if (hr_valid && quiet_line(hr_addr) || mg_valid && quiet_line(mg_addr) || hw_valid && quiet_line(hw_addr))
      return 1'b1;
    if (dut.request_valid && force_alloc_ready != 0 && quiet_line(dut.request_address))
      return 1'b1;
    return 1'b0;
  endfunction

  // MAIN LOOP OF THE MODEL
  int     passed = 0;
  int     failed = 0;
  bit     blocked;
  longint case_started = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      last_progress = cycle;
    end else begin
      check_outputs();
      take_window();
      take_events();
      take_placements();
      take_issue();
      step_slots();

      // A pending start waits until the lines below its offset are idle. New offers
      // keep away from those lines from here on.
      if (request_start && quiet_region < 0) begin
        quiet_region = request_start_region;
        quiet_below = request_start_offset;
      end
      blocked = request_start && start_blocked();

      step_sources();
      step_table();
      if (!blocked)
        step_sweep();

      retire <= next_retire;
      drain_start <= next_drain;
      write_ready <= next_write_ready;
      retry <= next_retry;
      alloc_ready <= force_alloc_ready >= 0 ? force_alloc_ready[0] : chance(alloc_ready_percent);
      issue_ready <= chance(issue_ready_percent);
      if (force_read_hold >= 0)
        read_hold <= force_read_hold[0];
      else if (chance(hold_percent))
        read_hold <= !read_hold;
      cmd_slot <= 6'(below_limit(LINES));

      // A case stuck in one of its waits ends the run as failed.
      if (cycle - case_started > 200000) begin
        $display("FAIL: case stuck for 200000 cycles");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
      end
      if (live_count() > 0 && cycle - last_progress > 3000) begin
        fail("no allocation, request or retire for 3000 cycles");
        last_progress = cycle;
      end
    end
  end

  // TEST CONTROL

  task automatic reset_all();
    case_started = cycle;
    rst_n <= 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      live[s] = 1'b0;
      phase[s] = FREE;
      hold[s] = 1'b0;
      kick[s] = 1'b0;
      quiet[s] = 1'b0;
      retired_at[s] = -1;
    end
    memory_fields.delete();
    memory_layout.delete();
    golden_fields.delete();
    tainted.delete();
    for (int r = 0; r < 256; r++) begin
      table_desc[r] = r % 4 == 3 ? 1 : 0;
      base_desc[r] = table_desc[r];
    end
    golden_active = 1'b0;
    window_seen = 1'b0;
    quiet_region = -1;
    request_start = 1'b0;
    held_slots.delete();
    offered_slot = -1;
    hr_queue.delete();
    hw_queue.delete();
    hw_full_queue.delete();
    hw_value_queue.delete();
    mg_queue.delete();
    mg_field_queue.delete();
    mg_value_queue.delete();
    hr_valid <= 1'b0;
    hw_valid <= 1'b0;
    mg_valid <= 1'b0;
    hw_take <= 1'b0;
    retire <= '0;
    drain_start <= '0;
    write_ready <= '0;
    retry <= '0;
    read_hold <= 1'b0;
    sweep_start <= 1'b0;
    errors = 0;
    first_error = "";
    allocations = 0;
    folds = 0;
    drops = 0;
    issues = 0;
    retires = 0;
    steps = 0;
    sweeps_done = 0;
    offer_percent = 0;
    retry_percent = 0;
    drop_percent = 0;
    alloc_ready_percent = 100;
    issue_ready_percent = 100;
    grant_percent = 100;
    table_grant_percent = 100;
    hold_percent = 0;
    force_alloc_ready = -1;
    force_read_hold = -1;
    sweeps_on = 1'b0;
    order_check_on = 1'b1;
    // descriptor 1 holds no key, descriptor 5 no field, the rest all fields
    for (int d = 0; d < 8; d++) begin
      desc_fields[d] = d == 1 ? 3'b101 : d == 5 ? 3'b000 : 3'b111;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  // Waits until every entry has retired and the sources are idle
  task automatic drain(input int limit);
    int waited;
    offer_percent = 0;
    sweeps_on = 1'b0;
    waited = 0;
    while (waited < limit && (live_count() > 0 || hr_valid || hw_valid || mg_valid || sweep_busy
                              || held_slots.size() > 0 || hr_queue.size() > 0 || mg_queue.size() > 0
                              || hw_queue.size() > 0 || request_start)) begin
      // offer writes for slots still held, so that they are released
      if (held_slots.size() > hw_queue.size() && !hw_valid) begin
        hw_queue.push_back(pool[0]);
        hw_full_queue.push_back(1'b1);
        hw_value_queue.push_back(7);
      end
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not drained after %0d cycles: %0d live", limit, live_count()));
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d allocations, %0d folds, %0d drops, %0d requests, %0d steps, %0d sweeps)",
               name, allocations, folds, drops, issues, steps, sweeps_done);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_live(input int unsigned address, input int count, input int limit);
    int waited;
    int found;
    waited = 0;
    forever begin
      found = 0;
      for (int s = 0; s < SLOTS; s++) begin
        found += int'(live[s] && line[s] == address);
      end
      if (found >= count || waited >= limit)
        break;
      @(posedge clk);
      waited++;
    end
    if (found < count)
      fail($sformatf("line %h has %0d live entries, waited for %0d", address, found, count));
  endtask

  function automatic int slot_of(input int unsigned address, input int nth);
    int seen;
    longint orders [$];
    int slots [$];
    for (int s = 0; s < SLOTS; s++) begin
      if (live[s] && line[s] == address) begin
        orders.push_back(order[s]);
        slots.push_back(s);
      end
    end
    for (int a = 0; a < slots.size(); a++) begin
      seen = 0;
      for (int b = 0; b < slots.size(); b++) begin
        seen += int'(orders[b] < orders[a]);
      end
      if (seen == nth)
        return slots[a];
    end
    return -1;
  endfunction

  // Holds every entry of the line at its current step
  task automatic hold_line(input int unsigned address);
    for (int s = 0; s < SLOTS; s++) begin
      if (live[s] && line[s] == address)
        hold[s] = 1'b1;
    end
  endtask

  task automatic release_all();
    for (int s = 0; s < SLOTS; s++) begin
      hold[s] = 1'b0;
    end
  endtask

  // Fills the table with host reads of lines of their own, held after their read
  task automatic fill(input int leave_free);
    int target;
    int unsigned address;
    target = LINES - leave_free - 1 - held_slots.size();
    address = 32'h0500_0100;
    while (live_count() < target) begin
      hr_queue.push_back(address);
      address++;
      wait_until_live(address - 1, 1, 50);
      hold[slot_of(address - 1, 0)] = 1'b1;
    end
  endtask

  // DIRECTED CASES
  // Two and three requests to one line in consecutive cycles
  task automatic case_r1_same_line();
    int unsigned address;
    address = 32'h0100_0001;
    for (int round = 0; round < 4; round++) begin
      force_alloc_ready = 0;
      hw_queue.push_back(address);
      hw_full_queue.push_back(round[0]);
      hw_value_queue.push_back(10 + round);
      wait_cycles(6);
      hr_queue.push_back(address);
      mg_queue.push_back(address);
      mg_field_queue.push_back(0);
      mg_value_queue.push_back(20 + round);
      wait_cycles(3);
      force_alloc_ready = 1;
      wait_until_live(address, 3, 40);
      if (placed_at[slot_of(address, 1)] != placed_at[slot_of(address, 0)] + 1
          || placed_at[slot_of(address, 2)] != placed_at[slot_of(address, 1)] + 1)
        fail("the three requests were not placed in consecutive cycles");
      drain(2000);
    end
  endtask

  // A request to the sweep line in the cycle its step is allocated
  task automatic case_r1_sweep_line();
    int unsigned address;
    for (int round = 0; round < 6; round++) begin
      request_start = 1'b1;
      request_start_region = 3;
      request_start_desc = 2 + round % 3;
      request_start_offset = 64'hFF_FFF8;
      while (!window_active)
        @(negedge clk);
      while (window_active && window_pointer < 25'hFF_FFF8 + 25'(round)) begin
        force_alloc_ready = 1;
        @(negedge clk);
      end
      // offer the sweep line itself while its step is offered
      address = {8'h03, window_pointer[23:0]};
      force_alloc_ready = 0;
      hr_queue.push_back(address);
      mg_queue.push_back(address);
      mg_field_queue.push_back(2);
      mg_value_queue.push_back(50 + round);
      wait_cycles(4);
      force_alloc_ready = 1;
      wait_until_live(address, 3, 40);
      force_alloc_ready = -1;
      drain(4000);
    end
  endtask

  // The tail entry of a line retires in the cycle a request to the line is compared
  task automatic case_r2_retire_link(input bit full_table);
    int unsigned address;
    int first;
    address = 32'h0200_0005;
    hr_queue.push_back(address);
    wait_until_live(address, 1, 50);
    first = slot_of(address, 0);
    hold[first] = 1'b1;
    fill(full_table ? 0 : 1);
    while (phase[first] != READ_OUT || timer[first] != 0)
      @(negedge clk);

    // keep the next request in the request register, then retire its tail as it is placed
    force_alloc_ready = 0;
    hw_queue.push_back(address);
    hw_full_queue.push_back(1'b1);
    hw_value_queue.push_back(77);
    while (!(dut.request_valid && dut.request_source == 2'(HOST_WRITE)))
      @(negedge clk);
    @(negedge clk);
    kick[first] = 1'b1;
    force_alloc_ready = 1;
    @(negedge clk);
    @(negedge clk);
    // a third request to the line, which may take the retired slot
    hr_queue.push_back(address);
    wait_cycles(20);
    release_all();
    drain(3000);
    if (retired_at[first] < 0)
      fail("the tail entry did not retire");
  endtask

  // The predecessor's slot is taken by an entry of another line before the successor starts
  task automatic case_r2_slot_read();
    int unsigned address;
    int first;
    int second;
    address = 32'h0200_0000;
    hr_queue.push_back(address);
    wait_until_live(address, 1, 50);
    first = slot_of(address, 0);
    hold[first] = 1'b1;
    hw_queue.push_back(address);
    hw_full_queue.push_back(1'b0);
    hw_value_queue.push_back(31);
    wait_until_live(address, 2, 50);
    second = slot_of(address, 1);
    fill(0);
    while (phase[first] != READ_OUT || timer[first] != 0)
      @(negedge clk);
    kick[first] = 1'b1;
    hold[first] = 1'b0;
    // the freed slot goes to a line of its own, which is then held
    hr_queue.push_back(32'h0600_0000);
    wait_until_live(32'h0600_0000, 1, 60);
    hold[slot_of(32'h0600_0000, 0)] = 1'b1;
    wait_cycles(60);
    if (issued_at[second] < 0)
      fail("the successor was not started after its predecessor retired");
    release_all();
    drain(3000);
  endtask

  // U1, host write W, U2 to one line: U2 must not fold into U1's merge
  task automatic case_r3_fold_order(input bit around_step);
    int unsigned address;
    address = around_step ? 32'h03FF_FFFC : 32'h0100_0002;
    mg_queue.push_back(address);
    mg_field_queue.push_back(0);
    mg_value_queue.push_back(1);
    wait_until_live(address, 1, 50);
    hold_line(address);
    if (around_step) begin
      request_start = 1'b1;
      request_start_region = 3;
      request_start_desc = 4;
      request_start_offset = 64'hFF_FFF8;
      while (!window_active || window_pointer <= 25'hFF_FFFC)
        @(negedge clk);
    end else begin
      hw_queue.push_back(address);
      hw_full_queue.push_back(1'b0);
      hw_value_queue.push_back(2);
    end
    wait_until_live(address, 2, 80);
    mg_queue.push_back(address);
    mg_field_queue.push_back(0);
    mg_value_queue.push_back(3);
    wait_until_live(address, 3, 80);
    release_all();
    drain(4000);
    if (memory_fields[address][0] != 3)
      fail($sformatf("line %h holds tag %0d, expected 3", address, memory_fields[address][0]));

    // without a younger entry, U2 folds into U1
    address = 32'h0100_0000;
    mg_queue.push_back(address);
    mg_field_queue.push_back(0);
    mg_value_queue.push_back(4);
    wait_until_live(address, 1, 50);
    hold_line(address);
    mg_queue.push_back(address);
    mg_field_queue.push_back(0);
    mg_value_queue.push_back(5);
    wait_cycles(20);
    if (folds == 0)
      fail("update to an open tail merge was not folded");
    release_all();
    drain(4000);
    if (memory_fields[address][0] != 5)
      fail($sformatf("line %h holds tag %0d, expected 5", address, memory_fields[address][0]));
  endtask

  // A fold compared in the cycle its merge takes its read data
  task automatic case_r3_fold_merge();
    int unsigned address;
    int merge_slot;
    address = 32'h0200_0005;
    mg_queue.push_back(address);
    mg_field_queue.push_back(1'b0);
    mg_value_queue.push_back(8);
    wait_until_live(address, 1, 50);
    merge_slot = slot_of(address, 0);
    quiet[merge_slot] = 1'b1;
    hold[merge_slot] = 1'b1;
    while (phase[merge_slot] != READ_OUT || timer[merge_slot] != 0)
      @(negedge clk);
    force_alloc_ready = 0;
    mg_queue.push_back(address);
    mg_field_queue.push_back(0);
    mg_value_queue.push_back(9);
    while (!(dut.request_valid && dut.request_source == 2'(MERGE)))
      @(negedge clk);
    @(negedge clk);
    // the merge's drain starts in the cycle the update is compared
    kick[merge_slot] = 1'b1;
    force_alloc_ready = 1;
    @(negedge clk);
    @(negedge clk);
    if (folds != 0)
      fail("update folded into a merge whose drain started in its compare cycle");
    release_all();
    drain(3000);
    if (memory_fields[address][0] != 9)
      fail($sformatf("line %h holds tag %0d, expected 9", address, memory_fields[address][0]));
  endtask

  // Sweep from near the end of the region with traffic at both ends
  task automatic case_r4_sweep_wrap();
    offer_percent = 30;
    request_start = 1'b1;
    request_start_region = 3;
    request_start_desc = 2;
    request_start_offset = 64'hFF_FFFC;
    // requests to the region's start around the last step. The step is placed within
    // three placements, so two of them follow it and the second of those is compared
    // with P = 0x1000000.
    offer_percent = 0;
    force_alloc_ready = 1;
    while (!window_active || window_pointer != 25'hFF_FFFF || hw_valid)
      @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      hr_queue.push_back(32'h0300_0010);
      mg_queue.push_back(32'h0300_0010);
      mg_field_queue.push_back(0);
      mg_value_queue.push_back(60 + k);
    end
    wait_until_live(32'h0300_0010, 6, 60);
    force_alloc_ready = -1;
    offer_percent = 30;
    while (sweep_busy)
      @(negedge clk);
    wait_cycles(200);
    drain(4000);
    if (sweeps_done != 1)
      fail("the sweep did not finish");
  endtask

  // A request looked up before the table write and placed after the window closed
  task automatic case_r4_window_close(input bit at_once);
    int unsigned address;
    address = 32'h0300_0010;
    request_start = 1'b1;
    request_start_region = 3;
    request_start_desc = 6;
    request_start_offset = at_once ? 64'h100_0000 : 64'hFF_FFFE;
    if (at_once) begin
      // looked up before the sweep starts
      force_alloc_ready = 0;
      hr_queue.push_back(32'h0300_0020);
      while (!dut.request_valid)
        @(negedge clk);
    end else begin
      while (!window_active || window_pointer < 25'hFF_FFFF)
        @(negedge clk);
      force_alloc_ready = 0;
      hr_queue.push_back(address);
      while (!dut.request_valid)
        @(negedge clk);
    end
    force_alloc_ready = at_once ? 0 : 1;
    // the last step is placed, then the request waits while the window closes
    if (!at_once) begin
      while (window_pointer != 25'h100_0000)
        @(negedge clk);
      force_alloc_ready = 0;
    end
    while (sweep_busy)
      @(negedge clk);
    wait_cycles(10);
    force_alloc_ready = 1;
    drain(3000);
    if (sweeps_done != 1)
      fail("the sweep did not finish");
  endtask

  // Reads held back while read_hold is high, writes go on
  task automatic case_read_hold();
    force_read_hold = 1;
    hw_queue.push_back(32'h0100_0001);
    hw_full_queue.push_back(1'b1);
    hw_value_queue.push_back(5);
    hr_queue.push_back(32'h0100_0002);
    wait_cycles(40);
    if (issued_at[slot_of(32'h0100_0002, 0)] >= 0)
      fail("read sent while read_hold is high");
    if (live[slot_of(32'h0100_0001, 0)])
      fail("write not sent while read_hold is high");
    force_read_hold = 0;
    drain(2000);
  endtask

  // Random traffic from the four sources with retries, drops and sweeps
  task automatic case_random(input int cycles, input int offer, input bit heavy);
    offer_percent = offer;
    retry_percent = 10;
    drop_percent = 5;
    alloc_ready_percent = heavy ? 70 : 95;
    issue_ready_percent = heavy ? 60 : 90;
    grant_percent = heavy ? 80 : 95;
    table_grant_percent = 70;
    hold_percent = heavy ? 5 : 2;
    delay_limit = heavy ? 30 : 12;
    sweeps_on = 1'b1;
    wait_cycles(cycles);
    force_read_hold = 0;
    drain(8000);
  endtask

  initial begin
    int seed;
    string only;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("only=%s", only))
      only = "";

    pool = '{32'h0100_0000, 32'h0100_0001, 32'h0100_0002, 32'h0200_0000, 32'h0200_0005,
             32'h0300_0010, 32'h03FF_FFF4, 32'h03FF_FFF9, 32'h03FF_FFFA, 32'h03FF_FFFC,
             32'h03FF_FFFD, 32'h03FF_FFFE, 32'h03FF_FFFF};

    if (only == "" || only == "r1_same_line") begin
      reset_all();
      case_r1_same_line();
      finish_test("r1_same_line");
    end
    if (only == "" || only == "r1_sweep_line") begin
      reset_all();
      case_r1_sweep_line();
      finish_test("r1_sweep_line");
    end
    if (only == "" || only == "r2_retire_link") begin
      reset_all();
      case_r2_retire_link(1'b0);
      finish_test("r2_retire_link one free slot");
      reset_all();
      case_r2_retire_link(1'b1);
      finish_test("r2_retire_link table full");
    end
    if (only == "" || only == "r2_slot_read") begin
      reset_all();
      case_r2_slot_read();
      finish_test("r2_slot_read");
    end
    if (only == "" || only == "r3_fold_order") begin
      reset_all();
      case_r3_fold_order(1'b0);
      finish_test("r3_fold_order");
      reset_all();
      case_r3_fold_order(1'b1);
      finish_test("r3_fold_order around a sweep step");
    end
    if (only == "" || only == "r3_fold_merge") begin
      reset_all();
      case_r3_fold_merge();
      finish_test("r3_fold_merge");
    end
    if (only == "" || only == "r4_sweep_wrap") begin
      reset_all();
      case_r4_sweep_wrap();
      finish_test("r4_sweep_wrap");
    end
    if (only == "" || only == "r4_window_close") begin
      reset_all();
      case_r4_window_close(1'b0);
      finish_test("r4_window_close");
      reset_all();
      case_r4_window_close(1'b1);
      finish_test("r4_window_close switch at once");
    end
    if (only == "" || only == "read_hold") begin
      reset_all();
      case_read_hold();
      finish_test("read_hold");
    end
    if (only == "" || only == "random") begin
      reset_all();
      case_random(20000, 30, 1'b0);
      finish_test("random light");
      reset_all();
      case_random(20000, 60, 1'b1);
      finish_test("random heavy");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
