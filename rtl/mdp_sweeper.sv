// Sweeper: re-encodes one region under a new descriptor behind the pointer P.
module mdp_sweeper #(
  parameter int TRACKED_LINES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_rst_n,     // power-up reset of the sweep record

  // CONTROL
  input  logic        start,
  input  logic        resume,
  input  logic [7:0]  start_region,
  input  logic [2:0]  start_desc,
  input  logic [24:0] start_offset,
  output logic        busy,
  output logic        done,
  output logic        finish,           // done rises at this edge

  // STEP SOURCE
  output logic        sw_valid,
  input  logic        sw_ready,
  input  logic [5:0]  step_slot,        // slot of the step placed with sw_ready
  input  logic        written,          // W2 of a DRAM write
  input  logic [5:0]  written_slot,
  input  logic        poisoned,

  // WINDOW
  output logic        window_active,
  output logic [7:0]  window_region,
  output logic [24:0] window_pointer,
  output logic [2:0]  window_old_desc,
  output logic [2:0]  window_new_desc,

  // RECORD, kept through rst_n
  output logic        record_interrupted,
  output logic [7:0]  record_region,
  output logic [2:0]  record_old_desc,
  output logic [2:0]  record_new_desc,
  output logic [24:0] record_low,
  output logic [63:0] record_retired,
  output logic        record_poisoned,

  // REGION TABLE PORT
  output logic        table_valid,
  output logic        table_write,
  output logic [7:0]  table_region,
  output logic [2:0]  table_wdesc,
  input  logic        table_grant,
  input  logic [2:0]  table_rdesc,

  output logic [7:0]  desc_in_use
);

  localparam int SPAN = 64;                 // P runs at most this far ahead of L
  localparam int SLOT_BITS = $clog2(TRACKED_LINES);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;       // table read of the old descriptor
  localparam logic [2:0] OPEN = 3'd2;       // old descriptor on table_rdesc
  localparam logic [2:0] STEP = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;      // new descriptor into the table
  localparam logic [2:0] DRAIN = 3'd5;      // lookups before the write still in flight
  localparam logic [2:0] FINISH = 3'd6;     // window closed, steps still in flight

  logic [2:0]  state;
  logic [24:0] start_pointer;
  logic        drain_count;
  logic        old_known;
  logic        tracked;                     // this sweep keeps the record
  logic        resuming;
  logic        record_active;
  logic [6:0]  ahead;                       // P - L
  logic        pointer_retired;             // the line at P has retired already
  logic        skip;
  logic        pointer_advance;
  logic        low_advance;

  assign skip = pointer_retired && !ahead[6];
  assign pointer_advance = state == STEP && !window_pointer[24] && (sw_ready || skip);
  assign finish = state == FINISH && (record_low[24] || !tracked);

  // The tracker compares one cycle after its lookup, so the window stays open for the
  // two cycles after the granted write. A request held longer is looked up again by the
  // tracker when it sees the window close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      window_active <= 1'b0;
      window_pointer <= '0;
      old_known <= 1'b0;
      tracked <= 1'b0;
      resuming <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start || resume) begin
            state <= READ;
            busy <= 1'b1;
            done <= 1'b0;
            old_known <= 1'b0;
            tracked <= resume || !record_active;
            resuming <= resume;
          end
        end
        READ: begin
          if (table_grant)
            state <= OPEN;
        end
        OPEN: begin
          state <= STEP;
          window_active <= 1'b1;
          window_pointer <= resuming ? record_low : start_pointer;
          old_known <= 1'b1;
        end
        STEP: begin
          if (window_pointer[24])
            state <= WRITE;
          else if (pointer_advance)
            window_pointer <= window_pointer + 25'd1;
        end
        WRITE: begin
          if (table_grant)
            state <= DRAIN;
        end
        DRAIN: begin
          if (drain_count) begin
            state <= FINISH;
            window_active <= 1'b0;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    drain_count <= state == DRAIN;
    if (state == IDLE && (start || resume)) begin
      window_region <= resume ? record_region : start_region;
      window_new_desc <= resume ? record_new_desc : start_desc;
      start_pointer <= start_offset;
    end
    if (state == OPEN)
      window_old_desc <= table_rdesc;
  end

  // STEPS IN FLIGHT
  // A step counts as retired when the second half of its burst is on the DFI (W6), the
  // same edge at which a reset would have cut it off.
  logic [TRACKED_LINES-1:0] slot_step;
  logic [5:0]               slot_offset [TRACKED_LINES];
  logic [3:0]               flight_valid;   // W3 to W6
  logic [5:0]               flight_offset [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_step <= '0;
      flight_valid <= '0;
    end else begin
      if (written)
        slot_step[written_slot[SLOT_BITS-1:0]] <= 1'b0;
      if (sw_ready)
        slot_step[step_slot[SLOT_BITS-1:0]] <= 1'b1;
      flight_valid <= {flight_valid[2:0], written && slot_step[written_slot[SLOT_BITS-1:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (sw_ready)
      slot_offset[step_slot[SLOT_BITS-1:0]] <= window_pointer[5:0];
    flight_offset[0] <= slot_offset[written_slot[SLOT_BITS-1:0]];
    for (int n = 1; n < 4; n++)
      flight_offset[n] <= flight_offset[n-1];
  end

  // RETIRED WATERMARK
  // Every step below L has retired, and record_retired flags the retired lines of L to
  // L + SPAN - 1 by offset modulo SPAN. L moves up over flagged lines only while the
  // pointer is ahead of it, so it can stay on a flagged line.
  logic [SPAN-1:0] retired_next;

  assign low_advance = ahead != '0 && record_retired[record_low[5:0]];

  always_comb begin
    retired_next = record_retired;
    if (flight_valid[3])
      retired_next[flight_offset[3]] = 1'b1;
    if (low_advance)
      retired_next[record_low[5:0]] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahead <= '0;
    else if (state == OPEN)
      ahead <= '0;
    else
      ahead <= ahead + 7'(pointer_advance) - 7'(low_advance);
  end

  // sw_ready settles late, so it only selects between the flags of P and P + 1.
  always_ff @(posedge clk) begin
    if (state == OPEN)
      pointer_retired <= resuming && record_retired[record_low[5:0]];
    else if (pointer_advance)
      pointer_retired <= retired_next[window_pointer[5:0] + 6'd1];
    else
      pointer_retired <= retired_next[window_pointer[5:0]];
  end

  // RECORD
  always_ff @(posedge clk) begin
    if (!record_rst_n) begin
      record_active <= 1'b0;
      record_region <= '0;
      record_old_desc <= '0;
      record_new_desc <= '0;
      record_low <= '0;
      record_retired <= '0;
      record_poisoned <= 1'b0;
    end else begin
      record_retired <= retired_next;
      if (low_advance)
        record_low <= record_low + 25'd1;
      if (poisoned && tracked)
        record_poisoned <= 1'b1;
      if (state == OPEN && tracked && !resuming) begin
        record_active <= 1'b1;
        record_region <= window_region;
        record_old_desc <= table_rdesc;
        record_new_desc <= window_new_desc;
        record_low <= start_pointer;
        record_retired <= '0;
        record_poisoned <= 1'b0;
      end
      if (finish && tracked)
        record_active <= 1'b0;
    end
  end

  assign record_interrupted = record_active && !busy;

  // OUTPUTS
  assign sw_valid = state == STEP && !window_pointer[24] && !pointer_retired && !ahead[6];
  assign table_valid = state == READ || state == WRITE;
  assign table_write = state == WRITE;
  assign table_region = window_region;
  assign table_wdesc = window_new_desc;

  always_comb begin
    desc_in_use = '0;
    if (busy) begin
      desc_in_use[window_new_desc] = 1'b1;
      if (old_known)
        desc_in_use[window_old_desc] = 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start)
        assert (!busy && !resume && start_offset <= 25'h1000000);
      if (resume)
        assert (!busy && record_active);
      if (sw_ready)
        assert (sw_valid);
      if (flight_valid[3])
        assert (!record_retired[flight_offset[3]]);
    end
  end

endmodule
