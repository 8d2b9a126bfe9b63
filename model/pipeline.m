-- Partition tag pipeline, one rule firing per core-clock edge

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  REQUEST_COUNT: 3;
  MB_DEPTH: 3;
  TRACKER_ENTRIES: 3;
  SPECIAL_SLOTS: 4;
  INJECT_BUDGET: 0;

  -- Deliberate faults for the self-test of run_models.sh: 0 is the design
  -- as specified, 1 forwards from three sources only, 2 re-encodes an
  -- uncorrectable way on a row write, 3 frees a poisoned completion's
  -- tracker entry when it arrives, 4 takes the overwritten flag when the
  -- completion arrives instead of at the update's verdict, 5 forwards
  -- without the verdict register, 6 holds issue for row writes only, 7
  -- stops issuing while two special operations wait.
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

  -- issue, read, T1, T2
  Stage: record
    valid: boolean;
    op: Op;
    row: Row;
    tables: Tables;
  end;

  -- verdict and write registers, and the two history registers
  Result: record
    valid: boolean;
    op: Op;
    rowWrite: boolean;
    tableWrite: boolean;
    row: Row;
    tables: Tables;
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
  history1: Result;
  history2: Result;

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

function WayBusy(way: Way): boolean;
begin
  return exists t: TrackerIndex do
    tracker[t].valid & tracker[t].kind != K_UNC & tracker[t].way = way
  end;
end;

function HeldOn(way: Way): boolean;
begin
  return exists t: TrackerIndex do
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

procedure Track(kind: EntryKind; way: Way; line: Line; poisoned: boolean);
var t: TrackerIndex;
begin
  t := FreeEntry();
  tracker[t].valid := true;
  tracker[t].held := true;
  tracker[t].kind := kind;
  if kind != K_UNC then
    tracker[t].way := way;
    tracker[t].overwritten := false;
  end;
  tracker[t].line := line;
  tracker[t].poisoned := poisoned;
  completionOrder[completionCount] := t;
  completionCount := completionCount + 1;
end;


-- The victim is the first invalid way with no completion outstanding, else
-- the way at or after the round-robin pointer among valid ways with none.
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


-- Verdict. Takes the row and tables that the operation sees, returns the
-- new ones and updates the flops that are written at the verdict edge.
procedure Decide(op: Op; var row: Row; var tables: Tables; fillPoison: boolean);
var hit: boolean;
var h: Way;
var v: Way;
var apply: boolean;
var overwritten: boolean;
begin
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
        MarkOverwritten(h);
      else
        Track(K_RD, h, op.line, hbm[h].poison);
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
      MarkOverwritten(v);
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
        Track(K_MISS, v, op.line, fillPoison);
      end;

    elsif !op.write then
      Track(K_UNC, 0, op.line, fillPoison);
    end;

  case UPDATE:
    tables.quarantined := true;
    alias e: tracker[op.entry] do
      if !e.held then
        error "poison update for a free tracker entry";
      end;
      if e.kind != K_UNC then
        if FAULT = 4 then
          overwritten := op.overwritten;
        else
          overwritten := e.overwritten;
        end;
        apply := !overwritten & Usable(row[e.way]);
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


-- Forwarding into T3, youngest writer first
procedure Forward(var row: Row; var tables: Tables);
var rowDone: boolean;
var tablesDone: boolean;
begin
  rowDone := false;
  tablesDone := false;
  if verdictRegister.valid & FAULT != 5 then
    if verdictRegister.rowWrite then
      row := verdictRegister.row;
      rowDone := true;
    end;
    if verdictRegister.tableWrite then
      tables := verdictRegister.tables;
      tablesDone := true;
    end;
  end;
  if writeRegister.valid then
    if writeRegister.rowWrite & !rowDone then
      row := writeRegister.row;
      rowDone := true;
    end;
    if writeRegister.tableWrite & !tablesDone then
      tables := writeRegister.tables;
      tablesDone := true;
    end;
  end;
  if history1.valid then
    if history1.rowWrite & !rowDone then
      row := history1.row;
      rowDone := true;
    end;
    if history1.tableWrite & !tablesDone then
      tables := history1.tables;
      tablesDone := true;
    end;
  end;
  if history2.valid & FAULT != 1 then
    if history2.rowWrite & !rowDone then
      row := history2.row;
    end;
    if history2.tableWrite & !tablesDone then
      tables := history2.tables;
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


-- One core-clock edge
procedure Clock(arrival: 0..3; arrivalLine: Line; complete: boolean; allow: boolean;
                fillPoison: boolean; inject: 0..WAY_COUNT);
var next: Result;
var row: Row;
var tables: Tables;
var t: TrackerIndex;
var op: Op;
var bankFree: boolean;
var readRow: Row;
var readTables: Tables;
begin
  -- T3 and verdict
  ClearResult(next);
  if t2Stage.valid then
    row := t2Stage.row;
    tables := t2Stage.tables;
    Forward(row, tables);
    if !SameRow(row, refRow) then
      error "T3 sees a row that differs from the reference";
    end;
    if !SameTables(tables, refTables) then
      error "T3 sees tables that differ from the reference";
    end;
    Decide(t2Stage.op, refRow, refTables, fillPoison);
    next.valid := true;
    next.op := t2Stage.op;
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
  end;

  -- The bank cannot read and write at one edge. Issue select keeps them
  -- apart, so the read below always sees the bank before this edge.
  if issueStage.valid & writeRegister.valid then
    if writeRegister.rowWrite then
      error "bank read and write at one edge";
    end;
  end;
  -- A write of either table also holds issue for a cycle. Its table read
  -- would otherwise land on the write edge, return the old word, and come
  -- five cycles behind the writer, beyond the last history register.
  bankFree := !(verdictRegister.valid & (verdictRegister.rowWrite | verdictRegister.tableWrite));
  if FAULT = 6 then
    bankFree := !(verdictRegister.valid & verdictRegister.rowWrite);
  end;

  -- macro read, where a table read on its write edge returns the old word
  if issueStage.valid then
    readRow := bank;
    readTables := tableMemory;
  end;

  -- macro write from the write register
  if writeRegister.valid then
    if writeRegister.rowWrite then
      bank := writeRegister.row;
    end;
    if writeRegister.tableWrite then
      tableMemory := writeRegister.tables;
    end;
  end;

  -- history registers keep what was written at the last two edges
  history2 := history1;
  if writeRegister.valid & (writeRegister.rowWrite | writeRegister.tableWrite) then
    history1 := writeRegister;
    undefine history1.op;
  else
    ClearResult(history1);
  end;

  -- verdict register to write register, where an update frees its entry
  writeRegister := verdictRegister;
  if writeRegister.valid then
    if writeRegister.rowWrite then
      Encode(writeRegister.row);
    end;
    if writeRegister.op.kind = UPDATE & FAULT != 3 then
      Release(writeRegister.op.entry);
    elsif writeRegister.op.kind = UPDATE then
      tracker[writeRegister.op.entry].held := false;
      if !tracker[writeRegister.op.entry].valid then
        Release(writeRegister.op.entry);
      end;
    end;
  end;
  verdictRegister := next;

  t2Stage := t1Stage;
  t1Stage := readStage;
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
       | verdictRegister.valid | writeRegister.valid | history1.valid | history2.valid;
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
  ClearResult(history1);
  ClearResult(history2);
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
    -> exists t: TrackerIndex do
         tracker[t].held & tracker[t].kind != K_UNC & tracker[t].way = w
         & tracker[t].line = refRow[w].line & tracker[t].poisoned
       end
  end;

invariant "record belongs to a poisoned line"
  (refTables.recordValid & !refTables.recordPinned)
  -> exists w: Way do
       refRow[w].ue | (Usable(refRow[w]) & refRow[w].line = refTables.recordLine & refRow[w].poison)
     end;

liveness "pipeline drains"
  arrived = REQUEST_COUNT & !Busy();
