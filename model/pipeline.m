-- Partition tag pipeline, one rule firing per core-clock edge

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  REQUEST_COUNT: 3;
  MB_DEPTH: 3;
  TRACKER_ENTRIES: REQUEST_COUNT;
  SPECIAL_SLOTS: 4;
  INJECT_BUDGET: 0;

  -- Deliberate faults for the self-test of run_models.sh: 0 is the design
  -- as specified, 1 forwards in T2 without the history register, 2
  -- re-encodes an uncorrectable way on a row write, 3 frees a poisoned
  -- completion's tracker entry when it arrives, 4 takes the overwritten
  -- flag when the completion arrives and adds no marks, 5 forwards without
  -- the verdict register, 6 writes the tables with the bank one edge late,
  -- 7 stops issuing while two special operations wait, 8 allocates without
  -- marking the way's tracker entries overwritten, 9 forwards the tables
  -- without the history register, 10 misses the distance-5 mark.
  FAULT: 0;

type
  Line: 0..LINE_COUNT-1;
  Way: 0..WAY_COUNT-1;
  TrackerIndex: 0..TRACKER_ENTRIES-1;
  OpKind: enum { LOOKUP, UPDATE, INJECT };
  EntryKind: enum { K_RD, K_MISS, K_UNC };

  Op: record
    kind: OpKind;
    line: Line;
    write: boolean;
    poison: boolean;
    entry: TrackerIndex;
    overwritten: boolean;
    way: Way;
  end;

  -- A way as stored. ue stands for raw bits that decode as uncorrectable.
  TagWay: record
    valid: boolean;
    line: Line;
    poison: boolean;
    ue: boolean;
  end;

  Row: array[Way] of TagWay;

  -- Poison-pending bucket (one record) and quarantine bucket of the set
  Tables: record
    recordValid: boolean;
    recordLine: Line;
    recordPinned: boolean;
    quarantined: boolean;
  end;

  -- Tracker entry taken at E+10
  Allocation: record
    kind: EntryKind;
    way: Way;
    line: Line;
    poisoned: boolean;
  end;

  -- issue, read, T1, T2
  Stage: record
    valid: boolean;
    op: Op;
    row: Row;
    tables: Tables;
  end;

  -- verdict, write and history registers. mark names the way whose
  -- tracker entries the operation sets overwritten.
  Result: record
    valid: boolean;
    op: Op;
    rowWrite: boolean;
    tableWrite: boolean;
    row: Row;
    tables: Tables;
    mark: boolean;
    markWay: Way;
    track: boolean;
    allocation: Allocation;
  end;

  -- held follows the specified free point and valid is what allocation
  -- sees. Only a fault makes them differ.
  TrackerEntry: record
    valid: boolean;
    held: boolean;
    kind: EntryKind;
    way: Way;
    line: Line;
    poisoned: boolean;
    overwritten: boolean;
  end;

  HbmWay: record
    line: Line;
    poison: boolean;
  end;

var
  -- macros
  bank: Row;
  tableMemory: Tables;

  -- flops written at the verdict edge
  dirty: array[Way] of boolean;
  pointer: Way;

  -- written at E+10
  tracker: array[TrackerIndex] of TrackerEntry;

  -- merge buffer and special operations, oldest first
  mergeBuffer: array[0..MB_DEPTH-1] of Op;
  mergeCount: 0..MB_DEPTH;
  special: array[0..SPECIAL_SLOTS-1] of Op;
  specialCount: 0..SPECIAL_SLOTS;

  -- pipeline
  issueStage: Stage;
  readStage: Stage;
  t1Stage: Stage;
  t2Stage: Stage;
  verdictRegister: Result;
  writeRegister: Result;
  history: Result;

  -- completions in pseudo-channel order
  completionOrder: array[TrackerIndex] of TrackerIndex;
  completionCount: 0..TRACKER_ENTRIES;

  -- environment and reference
  arrived: 0..REQUEST_COUNT;
  injectsLeft: 0..INJECT_BUDGET;
  refRow: Row;
  refTables: Tables;
  hbm: array[Way] of HbmWay;


-- Row and table helpers

function SameWay(a: TagWay; b: TagWay): boolean;
begin
  if a.ue != b.ue then
    return false;
  end;
  if a.ue then
    return true;
  end;
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.line = b.line & a.poison = b.poison;
end;

function SameRow(a: Row; b: Row): boolean;
begin
  return forall w: Way do SameWay(a[w], b[w]) end;
end;

function SameTables(a: Tables; b: Tables): boolean;
begin
  if a.quarantined != b.quarantined | a.recordValid != b.recordValid then
    return false;
  end;
  if !a.recordValid then
    return true;
  end;
  return a.recordLine = b.recordLine & a.recordPinned = b.recordPinned;
end;

function Usable(way: TagWay): boolean;
begin
  return way.valid & !way.ue;
end;

procedure ClearRecord(var tables: Tables);
begin
  tables.recordValid := false;
  undefine tables.recordLine;
  undefine tables.recordPinned;
end;

procedure InsertRecord(var tables: Tables; line: Line);
begin
  if !tables.recordValid then
    tables.recordValid := true;
    tables.recordLine := line;
    tables.recordPinned := false;
  elsif tables.recordLine = line then
    tables.recordPinned := false;
  end;
end;

function RecordHolds(tables: Tables; line: Line): boolean;
begin
  return tables.recordValid & tables.recordLine = line;
end;


-- Tracker

-- Fill entry taken by the verdict register at the next edge
function PendingFill(way: Way): boolean;
begin
  return verdictRegister.valid & verdictRegister.track
       & verdictRegister.allocation.kind = K_MISS
       & verdictRegister.allocation.way = way;
end;

-- Only a fill keeps a way from being a victim. A way with an RD
-- outstanding may be taken: the RD runs first in the pseudo-channel.
function WayBusy(way: Way): boolean;
begin
  return PendingFill(way)
       | exists t: TrackerIndex do
           tracker[t].valid & tracker[t].kind = K_MISS & tracker[t].way = way
         end;
end;

function HeldOn(way: Way): boolean;
begin
  return PendingFill(way)
       | exists t: TrackerIndex do
           tracker[t].held & tracker[t].kind = K_MISS & tracker[t].way = way
         end;
end;

function FreeEntry(): TrackerIndex;
begin
  for t: TrackerIndex do
    if !tracker[t].valid & !tracker[t].held then
      return t;
    end;
  end;
  error "tracker full";
end;

procedure Release(t: TrackerIndex);
begin
  undefine tracker[t];
  tracker[t].valid := false;
  tracker[t].held := false;
end;

procedure MarkOverwritten(way: Way);
begin
  for t: TrackerIndex do
    if tracker[t].valid then
      if tracker[t].kind != K_UNC then
        if tracker[t].way = way then
          tracker[t].overwritten := true;
        end;
      end;
    end;
  end;
end;

procedure Track(a: Allocation);
var t: TrackerIndex;
begin
  t := FreeEntry();
  tracker[t].valid := true;
  tracker[t].held := true;
  tracker[t].kind := a.kind;
  if a.kind != K_UNC then
    tracker[t].way := a.way;
    tracker[t].overwritten := false;
  end;
  tracker[t].line := a.line;
  tracker[t].poisoned := a.poisoned;
  completionOrder[completionCount] := t;
  completionCount := completionCount + 1;
end;

procedure SetTrack(var result: Result; kind: EntryKind; way: Way; line: Line; poisoned: boolean);
begin
  result.track := true;
  result.allocation.kind := kind;
  if kind != K_UNC then
    result.allocation.way := way;
  end;
  result.allocation.line := line;
  result.allocation.poisoned := poisoned;
end;

procedure SetMark(var result: Result; way: Way);
begin
  result.mark := true;
  result.markWay := way;
end;

-- An operation ahead of a poison update marks the way of its entry
function Marks(source: Result; op: Op): boolean;
begin
  if !source.valid then
    return false;
  end;
  if !source.mark then
    return false;
  end;
  return source.markWay = tracker[op.entry].way;
end;

-- A poison update of an RD or MISS entry judges overwritten at its verdict
function Judged(op: Op): boolean;
begin
  if op.kind != UPDATE | FAULT = 4 then
    return false;
  end;
  return tracker[op.entry].kind != K_UNC;
end;


-- The victim is the first invalid way with no fill outstanding, else the
-- way at or after the round-robin pointer among valid ways with none.
-- Uncorrectable ways are never victims.
function HasVictim(row: Row): boolean;
begin
  return exists w: Way do !row[w].ue & !WayBusy(w) end;
end;

function Victim(row: Row): Way;
var w: Way;
begin
  for v: Way do
    if !row[v].ue & !row[v].valid & !WayBusy(v) then
      return v;
    end;
  end;
  w := pointer;
  for k: Way do
    if !row[w].ue & !WayBusy(w) then
      return w;
    end;
    w := (w + 1) % WAY_COUNT;
  end;
  error "no victim";
end;


-- Verdict. Takes the row and tables that the operation sees and returns
-- the new ones. Dirty bits and the pointer are written here, and the
-- tracker writes go into the verdict register for E+10.
procedure Decide(op: Op; var row: Row; var tables: Tables; fillPoison: boolean;
                 var result: Result);
var hit: boolean;
var h: Way;
var v: Way;
var apply: boolean;
begin
  result.mark := false;
  result.track := false;
  switch op.kind
  case LOOKUP:
    if exists w: Way do row[w].ue end then
      tables.quarantined := true;
    end;
    hit := false;
    for w: Way do
      if Usable(row[w]) then
        if row[w].line = op.line then
          hit := true;
          h := w;
        end;
      end;
    end;

    if hit then
      if op.write then
        dirty[h] := true;
        row[h].poison := op.poison;
        hbm[h].poison := op.poison;
        if op.poison then
          InsertRecord(tables, op.line);
        elsif RecordHolds(tables, op.line) then
          ClearRecord(tables);
        end;
        SetMark(result, h);
      else
        SetTrack(result, K_RD, h, op.line, hbm[h].poison);
      end;

    elsif !tables.quarantined & HasVictim(row) then
      v := Victim(row);
      if row[v].valid then
        pointer := (v + 1) % WAY_COUNT;
        if row[v].poison & RecordHolds(tables, row[v].line) then
          if dirty[v] then
            tables.recordPinned := true;
          else
            ClearRecord(tables);
          end;
        end;
      end;
      if FAULT != 8 then
        SetMark(result, v);
      end;
      if HeldOn(v) then
        error "way allocated while a fill is outstanding on it";
      end;
      row[v].valid := true;
      row[v].line := op.line;
      hbm[v].line := op.line;
      if op.write then
        dirty[v] := true;
        row[v].poison := op.poison;
        hbm[v].poison := op.poison;
        if op.poison then
          InsertRecord(tables, op.line);
        elsif RecordHolds(tables, op.line) then
          ClearRecord(tables);
        end;
      else
        dirty[v] := false;
        row[v].poison := false;
        hbm[v].poison := fillPoison;
        SetTrack(result, K_MISS, v, op.line, fillPoison);
      end;

    elsif !op.write then
      SetTrack(result, K_UNC, 0, op.line, fillPoison);
    end;

  case UPDATE:
    tables.quarantined := true;
    alias e: tracker[op.entry] do
      if !e.held then
        error "poison update for a free tracker entry";
      end;
      if e.kind != K_UNC then
        apply := !op.overwritten & Usable(row[e.way]);
        if apply then
          apply := row[e.way].line = e.line;
        end;
        if apply then
          row[e.way].poison := true;
          InsertRecord(tables, e.line);
        end;
      end;
    end;

  case INJECT:
    row[op.way].ue := true;
  end;
end;


-- T2 forwarding, youngest first: verdict register (distance 2), write
-- register (3), history register (4)
procedure ForwardT2(var row: Row; var tables: Tables;
                    vd: Result; wr: Result; hist: Result);
var rowDone: boolean;
var tablesDone: boolean;
begin
  rowDone := false;
  tablesDone := false;
  if vd.valid then
    if vd.rowWrite then
      row := vd.row;
      rowDone := true;
    end;
    if vd.tableWrite then
      tables := vd.tables;
      tablesDone := true;
    end;
  end;
  if wr.valid then
    if wr.rowWrite & !rowDone then
      row := wr.row;
      rowDone := true;
    end;
    if wr.tableWrite & !tablesDone then
      tables := wr.tables;
      tablesDone := true;
    end;
  end;
  if hist.valid & FAULT != 1 then
    if hist.rowWrite & !rowDone then
      row := hist.row;
    end;
    if hist.tableWrite & !tablesDone & FAULT != 9 then
      tables := hist.tables;
    end;
  end;
end;


-- Encode into the write register. An uncorrectable way keeps its raw bits.
procedure Encode(var row: Row);
begin
  for w: Way do
    if row[w].ue & FAULT = 2 then
      row[w].ue := false;
      row[w].valid := true;
      if isundefined(row[w].line) then
        row[w].line := 0;
      else
        row[w].line := (row[w].line + 1) % LINE_COUNT;
      end;
      row[w].poison := false;
    end;
  end;
end;


procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearResult(var result: Result);
begin
  undefine result;
  result.valid := false;
end;


-- One core-clock edge. Every stage computes from the state before the edge
-- (the copies vd, wr, hist and the tracker), and the registers load after.
procedure Clock(arrival: 0..3; arrivalLine: Line; complete: boolean; allow: boolean;
                fillPoison: boolean; inject: 0..WAY_COUNT);
var vd: Result;
var wr: Result;
var hist: Result;
var next: Result;
var nextT1: Stage;
var nextT2: Stage;
var row: Row;
var tables: Tables;
var t: TrackerIndex;
var op: Op;
var bankFree: boolean;
var issueFlag: boolean;
var readRow: Row;
var readTables: Tables;
begin
  vd := verdictRegister;
  wr := writeRegister;
  hist := history;

  -- tracker flag for an update that issues at this edge
  if specialCount > 0 then
    if Judged(special[0]) then
      issueFlag := tracker[special[0].entry].overwritten;
    end;
  end;

  -- T3: compare with the verdict register (distance 1), then the verdict
  ClearResult(next);
  if t2Stage.valid then
    row := t2Stage.row;
    tables := t2Stage.tables;
    op := t2Stage.op;
    if vd.valid & FAULT != 5 then
      if vd.rowWrite then
        row := vd.row;
      end;
      if vd.tableWrite then
        tables := vd.tables;
      end;
    end;
    if Judged(op) then
      if Marks(vd, op) then
        op.overwritten := true;
      end;
    end;
    if !SameRow(row, refRow) then
      error "T3 sees a row that differs from the reference";
    end;
    if !SameTables(tables, refTables) then
      error "T3 sees tables that differ from the reference";
    end;
    Decide(op, refRow, refTables, fillPoison, next);
    next.valid := true;
    next.op := op;
    next.row := refRow;
    next.tables := refTables;
    next.rowWrite := !SameRow(row, refRow);
    next.tableWrite := !SameTables(tables, refTables);
    if !next.rowWrite then
      undefine next.row;
    end;
    if !next.tableWrite then
      undefine next.tables;
    end;
    if !next.mark then
      undefine next.markWay;
    end;
    if !next.track then
      undefine next.allocation;
    end;
  end;

  -- T2: forwarding from distances 2 to 4, and their marks
  ClearStage(nextT2);
  if t1Stage.valid then
    nextT2 := t1Stage;
    ForwardT2(nextT2.row, nextT2.tables, vd, wr, hist);
    if Judged(nextT2.op) then
      if Marks(vd, nextT2.op) | Marks(wr, nextT2.op) | Marks(hist, nextT2.op) then
        nextT2.op.overwritten := true;
      end;
    end;
  end;

  -- T1: the mark of distance 5, from the history register
  ClearStage(nextT1);
  if readStage.valid then
    nextT1 := readStage;
    if Judged(nextT1.op) & FAULT != 10 then
      if Marks(hist, nextT1.op) then
        nextT1.op.overwritten := true;
      end;
    end;
  end;

  -- The bank cannot read and write at one edge. Issue select keeps them
  -- apart, so the read below always sees the bank before this edge.
  if issueStage.valid & wr.valid then
    if wr.rowWrite then
      error "bank read and write at one edge";
    end;
  end;
  bankFree := !(vd.valid & vd.rowWrite);

  -- macro read, where a table read on its write edge returns the old word
  if issueStage.valid then
    readRow := bank;
    readTables := tableMemory;
  end;

  -- tables at E+10 from the verdict register, bank at E+11 from the write
  -- register
  if FAULT = 6 then
    if wr.valid & wr.tableWrite then
      tableMemory := wr.tables;
    end;
  elsif vd.valid & vd.tableWrite then
    tableMemory := vd.tables;
  end;
  if wr.valid & wr.rowWrite then
    bank := wr.row;
  end;

  -- history register keeps what the write register held
  history := wr;

  -- E+10: tracker marks, then the new entry, and an update frees its entry
  if vd.valid then
    if vd.mark then
      MarkOverwritten(vd.markWay);
    end;
    if vd.track then
      Track(vd.allocation);
    end;
    if vd.op.kind = UPDATE & FAULT != 3 then
      Release(vd.op.entry);
    elsif vd.op.kind = UPDATE then
      tracker[vd.op.entry].held := false;
      if !tracker[vd.op.entry].valid then
        Release(vd.op.entry);
      end;
    end;
  end;

  -- verdict register to write register, kept only for a write or a mark
  if vd.valid & (vd.rowWrite | vd.tableWrite | vd.mark) then
    writeRegister := vd;
    undefine writeRegister.op;
    writeRegister.track := false;
    undefine writeRegister.allocation;
    if writeRegister.rowWrite then
      Encode(writeRegister.row);
    end;
  else
    ClearResult(writeRegister);
  end;
  verdictRegister := next;
  t2Stage := nextT2;
  t1Stage := nextT1;
  if issueStage.valid then
    readStage := issueStage;
    readStage.row := readRow;
    readStage.tables := readTables;
  else
    ClearStage(readStage);
  end;

  -- issue select, special operations first
  ClearStage(issueStage);
  if FAULT = 7 & specialCount >= 2 then
    bankFree := false;
  end;
  if allow & bankFree then
    if specialCount > 0 then
      issueStage.valid := true;
      issueStage.op := special[0];
      if Judged(special[0]) then
        issueStage.op.overwritten := issueFlag;
      end;
      for k: 0..SPECIAL_SLOTS-1 do
        if k + 1 < specialCount then
          special[k] := special[k + 1];
        end;
      end;
      undefine special[specialCount - 1];
      specialCount := specialCount - 1;
    elsif mergeCount > 0 then
      issueStage.valid := true;
      issueStage.op := mergeBuffer[0];
      for k: 0..MB_DEPTH-1 do
        if k + 1 < mergeCount then
          mergeBuffer[k] := mergeBuffer[k + 1];
        end;
      end;
      undefine mergeBuffer[mergeCount - 1];
      mergeCount := mergeCount - 1;
    end;
  end;

  -- completion, oldest command first
  if complete & completionCount > 0 then
    t := completionOrder[0];
    for k: TrackerIndex do
      if k + 1 < completionCount then
        completionOrder[k] := completionOrder[k + 1];
      end;
    end;
    undefine completionOrder[completionCount - 1];
    completionCount := completionCount - 1;
    if tracker[t].poisoned then
      undefine op;
      op.kind := UPDATE;
      op.entry := t;
      if FAULT = 4 & tracker[t].kind != K_UNC then
        op.overwritten := tracker[t].overwritten;
      end;
      special[specialCount] := op;
      specialCount := specialCount + 1;
      if FAULT = 3 then
        tracker[t].valid := false;
      end;
    else
      Release(t);
    end;
  end;

  -- firmware error injection
  if inject > 0 then
    undefine op;
    op.kind := INJECT;
    op.way := inject - 1;
    special[specialCount] := op;
    specialCount := specialCount + 1;
    injectsLeft := injectsLeft - 1;
  end;

  -- new request into the merge buffer
  if arrival > 0 then
    undefine op;
    op.kind := LOOKUP;
    op.line := arrivalLine;
    op.write := arrival > 1;
    if op.write then
      op.poison := arrival = 3;
    end;
    mergeBuffer[mergeCount] := op;
    mergeCount := mergeCount + 1;
    arrived := arrived + 1;
  end;
end;


function Busy(): boolean;
begin
  return mergeCount > 0 | specialCount > 0 | completionCount > 0
       | issueStage.valid | readStage.valid | t1Stage.valid | t2Stage.valid
       | verdictRegister.valid | writeRegister.valid | history.valid;
end;


startstate
begin
  for w: Way do
    bank[w].valid := false;
    bank[w].ue := false;
    undefine bank[w].line;
    undefine bank[w].poison;
    dirty[w] := false;
  end;
  refRow := bank;
  undefine hbm;
  tableMemory.quarantined := false;
  ClearRecord(tableMemory);
  refTables := tableMemory;
  pointer := 0;
  for t: TrackerIndex do
    Release(t);
  end;
  undefine mergeBuffer;
  mergeCount := 0;
  undefine special;
  specialCount := 0;
  ClearStage(issueStage);
  ClearStage(readStage);
  ClearStage(t1Stage);
  ClearStage(t2Stage);
  ClearResult(verdictRegister);
  ClearResult(writeRegister);
  ClearResult(history);
  undefine completionOrder;
  completionCount := 0;
  arrived := 0;
  injectsLeft := INJECT_BUDGET;
end;


-- arrival: 0 none, 1 read, 2 clean write, 3 poisoned write
ruleset arrival: 0..3; arrivalLine: Line; complete: boolean; allow: boolean;
        fillPoison: boolean; inject: 0..WAY_COUNT do
  rule "clock"
    (arrival = 0 -> arrivalLine = 0)
    & (arrival > 0 -> (arrived < REQUEST_COUNT & mergeCount < MB_DEPTH))
    & (complete -> completionCount > 0)
    & (inject > 0 -> (injectsLeft > 0 & specialCount < SPECIAL_SLOTS - 1))
    & (fillPoison -> t2Stage.valid)
    & (Busy() | arrived < REQUEST_COUNT)
  ==>
  begin
    Clock(arrival, arrivalLine, complete, allow, fillPoison, inject);
  end;
end;


invariant "no line cached twice"
  forall a: Way do forall b: Way do
    (a != b & Usable(refRow[a]) & Usable(refRow[b])) -> refRow[a].line != refRow[b].line
  end end;

invariant "HBM way holds the line its tag names"
  forall w: Way do Usable(refRow[w]) -> hbm[w].line = refRow[w].line end;

invariant "no poison on a clean line"
  forall w: Way do (Usable(refRow[w]) & refRow[w].poison) -> hbm[w].poison end;

invariant "no poison lost"
  forall w: Way do
    (Usable(refRow[w]) & hbm[w].poison & !refRow[w].poison)
    -> (exists t: TrackerIndex do
          tracker[t].held & tracker[t].kind != K_UNC & tracker[t].way = w
          & tracker[t].line = refRow[w].line & tracker[t].poisoned
        end
        | (verdictRegister.valid & verdictRegister.track
           & verdictRegister.allocation.kind != K_UNC
           & verdictRegister.allocation.way = w
           & verdictRegister.allocation.line = refRow[w].line
           & verdictRegister.allocation.poisoned))
  end;

invariant "record belongs to a poisoned line"
  (refTables.recordValid & !refTables.recordPinned)
  -> exists w: Way do
       refRow[w].ue | (Usable(refRow[w]) & refRow[w].line = refTables.recordLine & refRow[w].poison)
     end;

liveness "pipeline drains"
  arrived = REQUEST_COUNT & !Busy();
