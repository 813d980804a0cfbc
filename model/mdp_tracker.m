const
  SLOTS : 3;
  LINES : 2;          -- line offsets 0 .. LINES-1, all in the swept region
  BROKEN : 0;         -- 1 entry written a cycle after its compare, 2 release by reading the
                      -- predecessor slot, 6 retiring entry kept in the hit vector,
                      -- 7 drain starts in the cycle a fold into its slot is written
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
    next     : Slot;          -- successor
    released : boolean;
    link     : Slot;          -- predecessor, kept only by the slot-reading variant
    layout   : Layout;
    phase    : Phase;         -- MERGED once the drain of a merge has started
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

procedure CheckOrder(s : Slot; sending : boolean);
begin
  for o : Slot do
    if older[o][s] then
      if sending then
        error "entry sent to the scheduler ahead of an older entry of its line";
      else
        error "entry retired ahead of an older entry of its line";
      end;
    end;
  end;
end;

-- ONE MCLK CYCLE

-- Every choice below is an input of the cycle: the request offered to T0, the entry that
-- sch_req takes, and the entry whose drain wants to start or which retires.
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
  var now        : array [Slot] of Entry;
      late       : Pending;
      pointerNow : Pointer;
      retiring   : boolean;
      draining   : boolean;
      hit        : Choice;
      fold       : boolean;
      free       : Choice;
      consumed   : boolean;
      fresh      : Entry;
      l          : Line;
  begin
    now := entry;
    late := pending;
    undefine pointerNow;
    if !isundefined(pointer) then
      pointerNow := pointer;
    end;
    retiring := done != SLOTS & (now[done].phase = MERGED | now[done].kind != FIELD_MERGE);
    draining := done != SLOTS & now[done].phase = SENT & now[done].kind = FIELD_MERGE;

    -- T1 COMPARE
    hit := SLOTS;
    fold := false;
    free := SLOTS;
    if request.valid then
      l := request.line;
      for s : Slot do
        if now[s].valid & now[s].line = l & now[s].tail & !(retiring & s = done & BROKEN != 6) then
          if hit != SLOTS then
            error "request hits two tail entries";
          end;
          hit := s;
        end;
      end;

      fold := request.kind = FIELD_MERGE & hit != SLOTS
              & now[hit].kind = FIELD_MERGE & now[hit].phase != MERGED;

      for s : Slot do
        if free = SLOTS & !now[s].valid & !(late.valid & late.slot = s) then
          free := s;
        end;
      end;
    end;

    -- DRAIN START OR RETIRE
    if draining then
      if fold & hit = done then
        -- the drain waits while the fold is written into the metadata row
        if BROKEN = 7 then
          error "drain started in the cycle a fold into its slot was written";
        end;
      else
        entry[done].phase := MERGED;
      end;
    end;

    if retiring then
      CheckOrder(done, false);
      for s : Slot do
        older[done][s] := false;
      end;
      if !isundefined(now[done].next) then
        entry[now[done].next].released := true;
      end;
      undefine entry[done];
      entry[done].valid := false;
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
          entry[pending.predecessor].next := pending.slot;
        end;
      end;
      if pending.entry.kind = SWEEP_STEP then
        pointer := pointer + 1;
        finished := pointer = LINES;
      end;
      undefine pending;
      pending.valid := false;
    end;

    -- T1 ALLOCATION
    consumed := fold;
    if request.valid & !fold & free != SLOTS then
      consumed := true;

      undefine fresh;
      fresh.valid := true;
      fresh.line := l;
      fresh.kind := request.kind;
      fresh.tail := true;
      fresh.phase := QUEUED;
      fresh.released := hit = SLOTS;
      if BROKEN = 2 & hit != SLOTS then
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
        older[o][free] := (now[o].valid & now[o].line = l & !(retiring & o = done))
                          | (late.valid & late.slot = o & late.entry.line = l);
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

        -- a retiring predecessor is already cleared, so its link is lost
        if hit != SLOTS & entry[hit].valid then
          entry[hit].tail := false;
          entry[hit].next := free;
        end;

        -- P moves in the compare cycle of the step
        if request.kind = SWEEP_STEP then
          pointer := pointerNow + 1;
          finished := pointer = LINES;
        end;
      end;
    end;

    -- T0 REQUEST REGISTER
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
      -> exists t : Slot do
           entry[t].valid & entry[t].line = entry[s].line
           & !isundefined(entry[t].next) & entry[t].next = s & older[t][s]
         end
  end;

liveness "tracker drains"
  !pending.valid & forall s : Slot do !entry[s].valid end;
