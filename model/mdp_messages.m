const
  SLOTS  : 3;
  LINES  : 2;         -- line offsets 0 .. LINES-1, all in the swept region
  BROKEN : 0;         -- 3 folds into any open merge, 4 lets P wrap, 5 closes the window at the table write

type
  Slot      : scalarset(SLOTS);
  Line      : 0 .. LINES - 1;
  Pointer   : 0 .. LINES;           -- LINES stands for 2^24, the whole region swept
  Position  : 0 .. SLOTS - 1;
  Count     : 0 .. SLOTS;
  Half      : 0 .. 1;
  Value     : 0 .. 2;           -- version, counted modulo 3
  Layout    : enum { OLD, NEW };
  Kind      : enum { HOST_READ, FULL_WRITE, PARTIAL_WRITE, FIELD_MERGE, SWEEP_STEP };
  Phase     : enum { IDLE, WAITING, READ_REQUESTED, READ_ISSUED, WRITE_REQUESTED };
  Command   : enum { NO_COMMAND, READ_COMMAND, WRITE_COMMAND };
  Sweep     : enum { SWEEP_IDLE, SWEEP_RUNNING, TABLE_WRITTEN, WINDOW_CLOSED };

  LineData : array [Half] of Value;

  Stored : record
    data   : LineData;
    field  : Value;
    layout : Layout;
  end;

  Entry : record
    phase        : Phase;
    line         : Line;
    kind         : Kind;
    tail         : boolean;
    next         : Slot;        -- successor, linked behind this entry
    layout       : Layout;      -- descriptor fixed at allocation
    data         : LineData;
    field        : Value;
    expectData   : LineData;    -- ghost, line as ordered at allocation
    expectField  : Value;       -- ghost
  end;

  Request : record
    valid            : boolean;
    kind             : Kind;
    line             : Line;
    lookup           : Layout;  -- region table read
    beforeTableWrite : boolean;
  end;

  ReadData : record
    slot   : Slot;
    stored : Stored;
  end;

var
  entry       : array [Slot] of Entry;
  older       : array [Slot] of array [Slot] of boolean;   -- ghost, allocation order per line
  scheduler   : array [Slot] of Command;                   -- accepted, not yet issued
  readOrder   : array [Position] of ReadData;              -- read data in flight, issue order
  readCount   : Count;
  dram        : array [Line] of Stored;
  expected    : array [Line] of Stored;                    -- ghost, last update in allocation order
  request     : Request;
  regionTable : Layout;
  sweep       : Sweep;
  pointer     : Pointer;
  finished    : boolean;                                   -- last step allocated

-- HELPERS

-- Every update writes the version after the one it is ordered behind. Modulo 3 keeps
-- apart versions up to two updates away, as far as three slots let a read fall behind.
function Next(v : Value) : Value;
begin
  return (v + 1) % 3;
end;

function Tracked(s : Slot; l : Line) : boolean;
begin
  return entry[s].phase != IDLE & entry[s].line = l;
end;

function LineTracked(l : Line) : boolean;
begin
  return exists s : Slot do Tracked(s, l) end;
end;

function WindowOpen() : boolean;
begin
  return sweep = SWEEP_RUNNING | sweep = TABLE_WRITTEN;
end;

function SweepLayout(l : Line) : Layout;
begin
  if l < pointer then
    return NEW;
  end;
  return OLD;
end;

function FoldTarget(t : Slot; l : Line) : boolean;
begin
  return Tracked(t, l)
       & (entry[t].tail | BROKEN = 3)
       & entry[t].kind = FIELD_MERGE
       & (entry[t].phase = WAITING | entry[t].phase = READ_REQUESTED | entry[t].phase = READ_ISSUED);
end;

function InReadOrder(s : Slot) : boolean;
begin
  return exists p : Position do p < readCount & readOrder[p].slot = s end;
end;

-- Versions are kept relative to the line in DRAM, so that a write that only moves
-- every version of a line on by one does not make a new state.
function Minus(v : Value; base : Value) : Value;
begin
  return (v + 3 - base) % 3;
end;

procedure Rebase(l : Line);
var base : Stored;
begin
  base := dram[l];
  for h : Half do
    dram[l].data[h] := 0;
    expected[l].data[h] := Minus(expected[l].data[h], base.data[h]);
  end;
  dram[l].field := 0;
  expected[l].field := Minus(expected[l].field, base.field);

  for s : Slot do
    if Tracked(s, l) then
      for h : Half do
        if !isundefined(entry[s].data[h]) then
          entry[s].data[h] := Minus(entry[s].data[h], base.data[h]);
        end;
        if !isundefined(entry[s].expectData[h]) then
          entry[s].expectData[h] := Minus(entry[s].expectData[h], base.data[h]);
        end;
      end;
      if !isundefined(entry[s].field) then
        entry[s].field := Minus(entry[s].field, base.field);
      end;
      if !isundefined(entry[s].expectField) then
        entry[s].expectField := Minus(entry[s].expectField, base.field);
      end;
    end;
  end;

  for p : Position do
    if p < readCount then
      if entry[readOrder[p].slot].line = l then
        for h : Half do
          readOrder[p].stored.data[h] := Minus(readOrder[p].stored.data[h], base.data[h]);
        end;
        readOrder[p].stored.field := Minus(readOrder[p].stored.field, base.field);
      end;
    end;
  end;
end;

-- ENTRY HANDLERS

procedure Start(s : Slot);
begin
  if entry[s].kind = FULL_WRITE then
    entry[s].phase := WRITE_REQUESTED;
    scheduler[s] := WRITE_COMMAND;
  else
    entry[s].phase := READ_REQUESTED;
    scheduler[s] := READ_COMMAND;
  end;
end;

procedure Release(s : Slot);
begin
  if entry[s].phase != WAITING then
    error "release for an entry that is not waiting";
  end;
  Start(s);
end;

procedure Retire(s : Slot);
begin
  for t : Slot do
    if older[t][s] then
      error "entry retired ahead of an older entry of its line";
    end;
  end;

  if !isundefined(entry[s].next) then
    Release(entry[s].next);
  end;

  for t : Slot do
    older[s][t] := false;
  end;
  undefine entry[s];
  entry[s].phase := IDLE;
end;

procedure RequestWrite(s : Slot);
begin
  entry[s].phase := WRITE_REQUESTED;
  scheduler[s] := WRITE_COMMAND;
end;

procedure ReceiveCommand(s : Slot; command : Command);
begin
  switch command
  case READ_COMMAND:
    if entry[s].phase != READ_REQUESTED then
      error "read command for an entry that did not request one";
    end;
    readOrder[readCount].slot := s;
    readOrder[readCount].stored := dram[entry[s].line];
    readCount := readCount + 1;
    entry[s].phase := READ_ISSUED;

  case WRITE_COMMAND:
    if entry[s].phase != WRITE_REQUESTED then
      error "write command for an entry that did not request one";
    end;
    dram[entry[s].line].data := entry[s].data;
    dram[entry[s].line].field := entry[s].field;
    if entry[s].kind = SWEEP_STEP then
      dram[entry[s].line].layout := NEW;
    else
      dram[entry[s].line].layout := entry[s].layout;
    end;
    Rebase(entry[s].line);
    Retire(s);

  else
    error "empty command";
  end;
end;

procedure ReceiveData(s : Slot; stored : Stored);
begin
  if entry[s].phase != READ_ISSUED then
    error "read data for an entry with no read in flight";
  end;
  if stored.layout != entry[s].layout then
    error "line decoded under a layout it was not written with";
  end;
  if stored.data != entry[s].expectData then
    error "read returned data other than the last write ordered before it";
  end;
  undefine entry[s].expectData;

  switch entry[s].kind
  case HOST_READ:
    if stored.field != entry[s].expectField then
      error "read returned a field other than the last update ordered before it";
    end;
    Retire(s);

  case SWEEP_STEP:
    if stored.field != entry[s].expectField then
      error "sweep step read a field other than the last update ordered before it";
    end;
    undefine entry[s].expectField;
    entry[s].data := stored.data;
    entry[s].field := stored.field;
    RequestWrite(s);

  case PARTIAL_WRITE:
    entry[s].data[1] := stored.data[1];
    RequestWrite(s);

  case FIELD_MERGE:
    entry[s].data := stored.data;
    RequestWrite(s);

  else
    error "read data for a full write";
  end;
end;

-- ALLOCATION

procedure Allocate(s : Slot; kind : Kind; l : Line; layout : Layout);
var linked : boolean;
begin
  if entry[s].phase != IDLE | scheduler[s] != NO_COMMAND | InReadOrder(s) then
    error "slot allocated while still owned";
  end;

  linked := false;
  for t : Slot do
    if Tracked(t, l) then
      older[t][s] := true;
      if entry[t].tail then
        entry[t].tail := false;
        entry[t].next := s;
        linked := true;
      end;
    end;
  end;

  entry[s].phase := WAITING;
  entry[s].line := l;
  entry[s].kind := kind;
  entry[s].tail := true;
  entry[s].layout := layout;
  if !linked then
    Start(s);
  end;
end;

-- REQUESTS INTO THE REGISTER

procedure Load(kind : Kind; l : Line);
begin
  request.valid := true;
  request.kind := kind;
  request.line := l;
  request.lookup := regionTable;
  request.beforeTableWrite := sweep = SWEEP_IDLE | sweep = SWEEP_RUNNING;
end;

ruleset kind : Kind; l : Line do
  rule "request arrives"
    !request.valid & kind != SWEEP_STEP
  ==>
  begin
    Load(kind, l);
  end;
end;

-- TRACKER

ruleset t : Slot do
  rule "fold update into tail merge"
    request.valid & request.kind = FIELD_MERGE & FoldTarget(t, request.line)
  ==>
  begin
    expected[request.line].field := Next(expected[request.line].field);
    entry[t].field := expected[request.line].field;
    undefine request;
    request.valid := false;
  end;
end;

ruleset s : Slot do
  rule "allocate request"
    request.valid
    & entry[s].phase = IDLE
    & !(request.kind = FIELD_MERGE & exists t : Slot do FoldTarget(t, request.line) end)
  ==>
  var l : Line;
      layout : Layout;
  begin
    l := request.line;
    if WindowOpen() then
      layout := SweepLayout(l);
    else
      layout := request.lookup;
    end;
    Allocate(s, request.kind, l, layout);

    switch request.kind
    case HOST_READ:
      entry[s].expectData := expected[l].data;
      entry[s].expectField := expected[l].field;

    case FULL_WRITE:
      for h : Half do
        expected[l].data[h] := Next(expected[l].data[h]);
      end;
      expected[l].field := Next(expected[l].field);
      entry[s].data := expected[l].data;
      entry[s].field := expected[l].field;

    case PARTIAL_WRITE:
      entry[s].expectData := expected[l].data;
      expected[l].data[0] := Next(expected[l].data[0]);
      expected[l].field := Next(expected[l].field);
      entry[s].data[0] := expected[l].data[0];
      entry[s].field := expected[l].field;

    case FIELD_MERGE:
      entry[s].expectData := expected[l].data;
      expected[l].field := Next(expected[l].field);
      entry[s].field := expected[l].field;

    else
      error "register holds a sweep step";
    end;

    undefine request;
    request.valid := false;
  end;
end;

-- SCHEDULER AND DFI

ruleset s : Slot do
  rule "scheduler issues command"
    scheduler[s] != NO_COMMAND
  ==>
  var command : Command;
  begin
    command := scheduler[s];
    scheduler[s] := NO_COMMAND;
    ReceiveCommand(s, command);
  end;
end;

rule "read data returns"
  readCount > 0
==>
var head : ReadData;
begin
  head := readOrder[0];
  for p : Position do
    if p + 1 < readCount then
      readOrder[p] := readOrder[p + 1];
    end;
  end;
  readCount := readCount - 1;
  undefine readOrder[readCount];
  ReceiveData(head.slot, head.stored);
end;

-- SWEEPER

rule "start sweep"
  sweep = SWEEP_IDLE
==>
begin
  sweep := SWEEP_RUNNING;
  pointer := 0;
  finished := false;
end;

ruleset s : Slot do
  rule "allocate sweep step"
    sweep = SWEEP_RUNNING & !finished & entry[s].phase = IDLE
  ==>
  var l : Line;
  begin
    l := pointer;
    Allocate(s, SWEEP_STEP, l, OLD);
    entry[s].expectData := expected[l].data;
    entry[s].expectField := expected[l].field;

    -- P moves in the allocation itself, so no later request to line l sees the old pointer
    if pointer = LINES - 1 then
      finished := true;
      if BROKEN = 4 then
        pointer := 0;
      else
        pointer := LINES;
      end;
    else
      pointer := pointer + 1;
    end;
  end;
end;

rule "write region table"
  sweep = SWEEP_RUNNING & finished
==>
begin
  regionTable := NEW;
  if BROKEN = 5 then
    sweep := WINDOW_CLOSED;
  else
    sweep := TABLE_WRITTEN;
  end;
end;

rule "close sweep window"
  sweep = TABLE_WRITTEN & !(request.valid & request.beforeTableWrite)
==>
begin
  sweep := WINDOW_CLOSED;
end;

-- RESET

startstate
begin
  undefine entry;
  for s : Slot do
    entry[s].phase := IDLE;
    scheduler[s] := NO_COMMAND;
    for t : Slot do
      older[s][t] := false;
    end;
  end;
  undefine readOrder;
  readCount := 0;

  for l : Line do
    dram[l].data[0] := 0;
    dram[l].data[1] := 0;
    dram[l].field := 0;
    dram[l].layout := OLD;
  end;
  expected := dram;
  for l : Line do
    undefine expected[l].layout;
  end;

  undefine request;
  request.valid := false;
  regionTable := OLD;
  sweep := SWEEP_IDLE;
  undefine pointer;
  undefine finished;
end;

-- PROPERTIES

invariant "at most one tail per line"
  forall l : Line do forall s : Slot do forall t : Slot do
    (Tracked(s, l) & Tracked(t, l) & entry[s].tail & entry[t].tail) -> s = t
  end end end;

invariant "tracked line has a tail"
  forall l : Line do
    LineTracked(l) -> exists s : Slot do Tracked(s, l) & entry[s].tail end
  end;

invariant "waiting entry is linked to an older entry of its line"
  forall s : Slot do
    entry[s].phase = WAITING
      -> exists t : Slot do
           Tracked(t, entry[s].line) & !isundefined(entry[t].next) & entry[t].next = s & older[t][s]
         end
  end;

invariant "settled line holds the last update"
  forall l : Line do
    !LineTracked(l) -> (dram[l].data = expected[l].data & dram[l].field = expected[l].field)
  end;

invariant "settled line is under the layout a lookup gives"
  forall l : Line do
    !LineTracked(l) -> (WindowOpen() -> dram[l].layout = SweepLayout(l))
                     & (!WindowOpen() -> dram[l].layout = regionTable)
  end;

liveness "tracker drains"
  forall s : Slot do entry[s].phase = IDLE end;
