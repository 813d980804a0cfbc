const
  SLOTS  : 3;
  LINES  : 2;         -- line offsets 0 .. LINES-1, all in the swept region
  BROKEN : 0;         -- 1 entry written a cycle after its compare, 2 release by reading the
                      -- predecessor slot, 6 retiring entry kept in the hit vector,
                      -- 7 fold decided on the registered merged bit alone
  SWEEPER : true;     -- false leaves the region table alone

type
  Slot     : 0 .. SLOTS - 1;
  Choice   : 0 .. SLOTS;          -- SLOTS means no slot
  Line     : 0 .. LINES - 1;
  Pointer  : 0 .. LINES;          -- LINES stands for 2^24, the whole region swept
  Layout   : enum { OLD, NEW };
  Kind     : enum { HOST_READ, HOST_WRITE, FIELD_MERGE, SWEEP_STEP };
  Offer    : enum { NO_OFFER, OFFER_READ, OFFER_WRITE, OFFER_MERGE, OFFER_SWEEP };
  Phase    : enum { QUEUED, SENT, MERGED };
  Sweep    : enum { SWEEP_IDLE, SWEEP_RUNNING, TABLE_WRITTEN, WINDOW_CLOSED };

  Entry : record
    valid    : boolean;
    line     : Line;
    kind     : Kind;
    tail     : boolean;
    link     : Slot;          -- predecessor, until released
    released : boolean;
    layout   : Layout;
    phase    : Phase;
  end;

  Request : record
    valid            : boolean;
    kind             : Kind;
    line             : Line;
    lookup           : Layout;
    beforeTableWrite : boolean;
  end;

  -- Late write of the broken pipeline
  Pending : record
    valid       : boolean;
    slot        : Slot;
    entry       : Entry;
    predecessor : Slot;
  end;

var
  entry       : array [Slot] of Entry;
  request     : Request;
  pending     : Pending;
  regionTable : Layout;
  sweep       : Sweep;
  pointer     : Pointer;
  finished    : boolean;
  older       : array [Slot] of array [Slot] of boolean;   -- ghost, allocation order per line
  swept       : array [Line] of boolean;                   -- ghost, step allocated

-- HELPERS

function WindowOpen() : boolean;
begin
  return sweep = SWEEP_RUNNING | sweep = TABLE_WRITTEN;
end;

function Eligible(s : Slot) : boolean;
begin
  if BROKEN = 2 then
    return isundefined(entry[s].link) | !entry[entry[s].link].valid;
  end;
  return entry[s].released;
end;

function KindOf(offer : Offer) : Kind;
begin
  switch offer
  case OFFER_READ:  return HOST_READ;
  case OFFER_WRITE: return HOST_WRITE;
  case OFFER_MERGE: return FIELD_MERGE;
  else              return SWEEP_STEP;
  end;
end;

procedure CheckOrder(s : Slot; what : boolean);
begin
  for o : Slot do
    if older[o][s] then
      if what then
        error "entry sent to the scheduler ahead of an older entry of its line";
      else
        error "entry retired ahead of an older entry of its line";
      end;
    end;
  end;
end;

-- ONE MCLK CYCLE

-- Every choice below is an input of the cycle: the request offered to the register, the
-- entry that sch_req accepts, and the entry whose read merges or which retires.
ruleset offer : Offer; offerLine : Line; grant : Choice; done : Choice; sweeper : boolean do
  rule "mclk"
    (offer != NO_OFFER & offer != OFFER_SWEEP | offerLine = 0)
    & (offer != OFFER_SWEEP
       | (sweep = SWEEP_RUNNING & !finished
          & !(request.valid & request.kind = SWEEP_STEP)
          & !(pending.valid & pending.entry.kind = SWEEP_STEP)))
    & (grant = SLOTS | (entry[grant].valid & entry[grant].phase = QUEUED & Eligible(grant)))
    & (done = SLOTS | (entry[done].valid & entry[done].phase != QUEUED))
    & (!sweeper
       | (sweep = SWEEP_IDLE & SWEEPER)
       | (sweep = SWEEP_RUNNING & finished)
       | (sweep = TABLE_WRITTEN & !(request.valid & request.beforeTableWrite)))
  ==>
  var now          : array [Slot] of Entry;
      late         : Pending;
      pointerNow   : Pointer;
      retiring     : boolean;
      merging      : boolean;
      hit          : Choice;
      free         : Choice;
      consumed     : boolean;
      fresh        : Entry;
      l            : Line;
  begin
    now := entry;
    late := pending;
    undefine pointerNow;
    if !isundefined(pointer) then
      pointerNow := pointer;
    end;
    retiring := done != SLOTS & (now[done].phase = MERGED | now[done].kind != FIELD_MERGE);
    merging := done != SLOTS & now[done].phase = SENT & now[done].kind = FIELD_MERGE;

    -- READ DATA MERGED OR ENTRY RETIRED
    if merging then
      entry[done].phase := MERGED;
    end;

    if retiring then
      CheckOrder(done, false);
      for s : Slot do
        older[done][s] := false;
      end;
      undefine entry[done];
      entry[done].valid := false;

      -- release bit of the successor
      for s : Slot do
        if now[s].valid & !now[s].released & now[s].link = done then
          entry[s].released := true;
          if BROKEN != 2 then
            undefine entry[s].link;
          end;
        end;
      end;
    end;

    -- SCHEDULER REQUEST
    if grant != SLOTS then
      CheckOrder(grant, true);
      entry[grant].phase := SENT;
    end;

    -- LATE WRITE OF THE BROKEN PIPELINE
    if pending.valid then
      if entry[pending.slot].valid then
        error "slot owned twice";
      end;
      entry[pending.slot] := pending.entry;
      if !isundefined(pending.predecessor) then
        if entry[pending.predecessor].valid then
          entry[pending.predecessor].tail := false;
        end;
      end;
      if pending.entry.kind = SWEEP_STEP then
        pointer := pointer + 1;
        finished := pointer = LINES;
      end;
      undefine pending;
      pending.valid := false;
    end;

    -- COMPARE CYCLE
    consumed := false;
    if request.valid then
      l := request.line;

      hit := SLOTS;
      for s : Slot do
        if now[s].valid & now[s].line = l & now[s].tail & !(retiring & s = done & BROKEN != 6) then
          if hit != SLOTS then
            error "request hits two tail entries";
          end;
          hit := s;
        end;
      end;

      -- fold into the tail merge
      if request.kind = FIELD_MERGE & hit != SLOTS
         & now[hit].kind = FIELD_MERGE & now[hit].phase != MERGED
         & !(merging & hit = done & BROKEN != 7) then
        if merging & hit = done then
          error "update folded into a merge in the cycle its read data merged";
        end;
        consumed := true;
      else
        free := SLOTS;
        for s : Slot do
          if free = SLOTS & !now[s].valid & !(late.valid & late.slot = s) then
            free := s;
          end;
        end;

        -- no free slot: the request stays and is compared again
        if free != SLOTS then
          consumed := true;

          undefine fresh;
          fresh.valid := true;
          fresh.line := l;
          fresh.kind := request.kind;
          fresh.tail := true;
          fresh.phase := QUEUED;
          if hit = SLOTS then
            fresh.released := true;
          else
            fresh.released := false;
            fresh.link := hit;
          end;

          if request.kind = SWEEP_STEP then
            fresh.layout := OLD;
          elsif WindowOpen() then
            if l < pointerNow then
              fresh.layout := NEW;
            else
              fresh.layout := OLD;
            end;
          else
            fresh.layout := request.lookup;
          end;

          -- ghost order and layout
          for o : Slot do
            older[o][free] := false;
            if (now[o].valid & now[o].line = l & !(retiring & o = done))
               | (late.valid & late.slot = o & late.entry.line = l) then
              older[o][free] := true;
            end;
          end;
          if request.kind = SWEEP_STEP then
            swept[l] := true;
          elsif fresh.layout != (swept[l] ? NEW : OLD) then
            error "request takes a layout other than its order against the sweep step";
          end;

          if entry[free].valid then
            error "slot owned twice";
          end;
          if BROKEN = 1 then
            pending.valid := true;
            pending.slot := free;
            pending.entry := fresh;
            if hit != SLOTS then
              pending.predecessor := hit;
            end;
          else
            entry[free] := fresh;
            if hit != SLOTS then
              entry[hit].tail := false;
            end;

            -- P moves in the compare cycle of the step
            if request.kind = SWEEP_STEP then
              pointer := pointerNow + 1;
              finished := pointer = LINES;
            end;
          end;
        end;
      end;
    end;

    -- REQUEST REGISTER
    if offer != NO_OFFER & (!request.valid | consumed) then
      request.valid := true;
      request.kind := KindOf(offer);
      if offer = OFFER_SWEEP then
        request.line := pointerNow;
      else
        request.line := offerLine;
      end;
      request.lookup := regionTable;
      request.beforeTableWrite := sweep = SWEEP_IDLE | sweep = SWEEP_RUNNING;
    elsif consumed then
      undefine request;
      request.valid := false;
    end;

    -- SWEEPER
    if sweeper then
      switch sweep
      case SWEEP_IDLE:
        sweep := SWEEP_RUNNING;
        pointer := 0;
        finished := false;
      case SWEEP_RUNNING:
        regionTable := NEW;
        sweep := TABLE_WRITTEN;
      case TABLE_WRITTEN:
        sweep := WINDOW_CLOSED;
      else
        error "sweeper event with nothing to do";
      end;
    end;
  end;
end;

-- RESET

startstate
begin
  undefine entry;
  for s : Slot do
    entry[s].valid := false;
    for o : Slot do
      older[s][o] := false;
    end;
  end;
  undefine request;
  request.valid := false;
  undefine pending;
  pending.valid := false;
  regionTable := OLD;
  sweep := SWEEP_IDLE;
  undefine pointer;
  undefine finished;
  for l : Line do
    swept[l] := false;
  end;
end;

-- PROPERTIES

invariant "at most one tail per line"
  forall s : Slot do forall t : Slot do
    (entry[s].valid & entry[t].valid & entry[s].line = entry[t].line
     & entry[s].tail & entry[t].tail) -> s = t
  end end;

invariant "tracked line has a tail"
  forall s : Slot do
    entry[s].valid -> exists t : Slot do entry[t].valid & entry[t].line = entry[s].line & entry[t].tail end
  end;

invariant "waiting entry is linked to an older entry of its line"
  forall s : Slot do
    (entry[s].valid & !entry[s].released)
      -> (!isundefined(entry[s].link)
          & entry[entry[s].link].valid
          & entry[entry[s].link].line = entry[s].line
          & older[entry[s].link][s])
  end;

liveness "tracker drains"
  !pending.valid & forall s : Slot do !entry[s].valid end;
