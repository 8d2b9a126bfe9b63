-- Messages between fabric, one partition, one pseudo-channel and the DDR5 writeback queue

const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  REQUEST_COUNT: 4;
  REQUEST_CREDITS: 2;
  COMMAND_SLOTS: 3;
  PCH_CREDITS: 1;
  COMPLETION_CREDITS: 1;
  RESPONSE_CREDITS: 1;
  WRITEBACK_CREDITS: 2;
  WBC_CREDITS: 1;
  TRACKER_ENTRIES: 2;
  WB_TRACKER_ENTRIES: 2;
  ERROR_BUDGET: 1;
  FULL_MASK: 3;

  -- Deliberate faults for the self-test of run_models.sh: 0 is the design
  -- as specified, 1 drops the writeback hold, 2 lets the DDR5 queue write
  -- the partition's poison flag alone, 3 holds on every writeback of the
  -- line instead of the older ones, 4 lets a clean UNC_WR keep the line's
  -- record, 5 answers a read hit with the tag's poison alone, 6 allocates
  -- without marking the way's tracker entries overwritten.
  FAULT: 0;

type
  Line: 0..LINE_COUNT-1;
  Way: 0..WAY_COUNT-1;
  RequestIndex: 0..REQUEST_COUNT-1;
  RequestCount: 0..REQUEST_COUNT;
  Version: 0..REQUEST_COUNT;
  Mask: 0..FULL_MASK;
  TrackerIndex: 0..TRACKER_ENTRIES-1;
  WbCount: 0..WB_TRACKER_ENTRIES;
  Op: enum { RD, WR, MISS, UNC_RD, UNC_WR };
  Kind: enum { K_RD, K_MISS, K_UNC };

  -- Line data as it moves. corrupt is set when a memory error hits this
  -- copy, and poison and mask are the flag that travels or is stored with it.
  Data: record
    version: Version;
    corrupt: boolean;
    poison: boolean;
    mask: Mask;
  end;

  Request: record
    line: Line;
    write: boolean;
    poison: boolean;
    mask: Mask;
    version: Version;
    answered: boolean;
  end;

  Command: record
    op: Op;
    line: Line;
    way: Way;
    evict: boolean;
    tag: TrackerIndex;
    data: Data;
    olderWritebacks: WbCount;
  end;

  Tag: record
    valid: boolean;
    line: Line;
    poison: boolean;
    dirty: boolean;
  end;

  PendingRecord: record
    valid: boolean;
    line: Line;
    mask: Mask;
    pinned: boolean;
  end;

  TrackerEntry: record
    valid: boolean;
    kind: Kind;
    request: RequestIndex;
    way: Way;
    line: Line;
    poison: boolean;
    mask: Mask;
    overwritten: boolean;
  end;

  Completion: record
    tag: TrackerIndex;
    data: Data;
  end;

  Response: record
    request: RequestIndex;
    poison: boolean;
    mask: Mask;
    data: Data;
  end;

  Writeback: record
    line: Line;
    poison: boolean;
    mask: Mask;
  end;

  Readout: record
    line: Line;
    data: Data;
  end;

  HbmWay: record
    line: Line;
    data: Data;
  end;

var
  -- fabric
  sent: RequestCount;
  request: array[RequestIndex] of Request;
  responseQueue: array[0..RESPONSE_CREDITS-1] of Response;
  responseCount: 0..RESPONSE_CREDITS;

  -- partition
  taken: RequestCount;
  tag: array[Way] of Tag;
  poisonRecord: PendingRecord;
  quarantined: boolean;
  tracker: array[TrackerIndex] of TrackerEntry;
  wbTracker: array[0..WB_TRACKER_ENTRIES-1] of Line;
  wbTrackerCount: WbCount;
  commandQueue: array[0..COMMAND_SLOTS-1] of Command;
  commandCount: 0..COMMAND_SLOTS;

  -- pseudo-channel controller
  pchQueue: array[0..PCH_CREDITS-1] of Command;
  pchCount: 0..PCH_CREDITS;
  hbm: array[Way] of HbmWay;
  completionQueue: array[0..COMPLETION_CREDITS-1] of Completion;
  completionCount: 0..COMPLETION_CREDITS;

  -- DDR5 writeback queue
  wbQueue: array[0..WRITEBACK_CREDITS-1] of Writeback;
  wbCount: 0..WRITEBACK_CREDITS;
  readout: array[0..WB_TRACKER_ENTRIES-1] of Readout;
  readoutCount: WbCount;
  wbcQueue: array[0..WBC_CREDITS-1] of Line;
  wbcCount: 0..WBC_CREDITS;
  ddr: array[Line] of Data;

  errorsLeft: 0..ERROR_BUDGET;


-- Chunk masks

function MaskOr(a: Mask; b: Mask): Mask;
begin
  return ((a % 2 = 1 | b % 2 = 1) ? 1 : 0) + ((a >= 2 | b >= 2) ? 2 : 0);
end;

function MaskCovers(a: Mask; b: Mask): boolean;
begin
  return MaskOr(a, b) = a;
end;


-- Fabric bookkeeping

function LatestVersion(line: Line): Version;
var count: Version;
begin
  count := 0;
  for i: RequestIndex do
    if i < sent then
      if request[i].line = line & request[i].write then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function WrittenPoison(line: Line; version: Version): boolean;
begin
  for i: RequestIndex do
    if i < sent then
      if request[i].line = line & request[i].write & request[i].version = version then
        return request[i].poison;
      end;
    end;
  end;
  return false;
end;

function WrittenMask(line: Line; version: Version): Mask;
begin
  for i: RequestIndex do
    if i < sent then
      if request[i].line = line & request[i].write & request[i].version = version then
        return request[i].mask;
      end;
    end;
  end;
  return 0;
end;


-- Partition helpers

function HitWay(line: Line): Way;
begin
  for w: Way do
    if tag[w].valid then
      if tag[w].line = line then
        return w;
      end;
    end;
  end;
  return 0;
end;

function Hits(line: Line): boolean;
begin
  return exists w: Way do tag[w].valid & tag[w].line = line end;
end;

-- Only a fill keeps a way from being a victim. A way with an RD
-- outstanding may be taken: the RD runs first in the pseudo-channel.
function WayBusy(way: Way): boolean;
begin
  return exists t: TrackerIndex do
    tracker[t].valid & tracker[t].kind = K_MISS & tracker[t].way = way
  end;
end;

-- First invalid way with no fill outstanding, else any valid one with
-- none outstanding (the round-robin pointer is left free).
function VictimAllowed(way: Way): boolean;
begin
  if WayBusy(way) then
    return false;
  end;
  if exists w: Way do !tag[w].valid & !WayBusy(w) end then
    if tag[way].valid then
      return false;
    end;
    for w: Way do
      if !tag[w].valid & !WayBusy(w) then
        return w = way;
      end;
    end;
  end;
  return true;
end;

function CanAllocate(): boolean;
begin
  return !quarantined & exists w: Way do VictimAllowed(w) end;
end;

function FreeTracker(): TrackerIndex;
begin
  for t: TrackerIndex do
    if !tracker[t].valid then
      return t;
    end;
  end;
  error "no free tracker entry";
end;

function RecordHolds(line: Line): boolean;
begin
  return poisonRecord.valid & poisonRecord.line = line;
end;

function PoisonedMask(line: Line): Mask;
begin
  if RecordHolds(line) then
    return poisonRecord.mask;
  end;
  return FULL_MASK;
end;

procedure ClearRecord();
begin
  poisonRecord.valid := false;
  undefine poisonRecord.line;
  undefine poisonRecord.mask;
  undefine poisonRecord.pinned;
end;

-- A full-line write replaces the line's poison and its record.
procedure WriteRecord(line: Line; poison: boolean; mask: Mask);
begin
  if poison then
    if !poisonRecord.valid | poisonRecord.line = line then
      poisonRecord.valid := true;
      poisonRecord.line := line;
      poisonRecord.mask := mask;
      poisonRecord.pinned := false;
    end;
  elsif RecordHolds(line) then
    ClearRecord();
  end;
end;

procedure MarkOverwritten(way: Way);
begin
  for t: TrackerIndex do
    if tracker[t].valid & tracker[t].kind != K_UNC then
      if tracker[t].way = way then
        tracker[t].overwritten := true;
      end;
    end;
  end;
end;

procedure PushCommand(op: Op; line: Line; way: Way; evict: boolean);
begin
  alias c: commandQueue[commandCount] do
    c.op := op;
    c.line := line;
    c.way := way;
    c.evict := evict;
    c.olderWritebacks := wbTrackerCount;
  end;
  commandCount := commandCount + 1;
end;

procedure SetCommandTag(t: TrackerIndex);
begin
  commandQueue[commandCount - 1].tag := t;
end;

procedure SetCommandData(version: Version; poison: boolean; mask: Mask);
begin
  alias d: commandQueue[commandCount - 1].data do
    d.version := version;
    d.corrupt := false;
    d.poison := poison;
    d.mask := mask;
  end;
end;

procedure Track(kind: Kind; i: RequestIndex; way: Way; line: Line; poison: boolean; mask: Mask);
var t: TrackerIndex;
begin
  t := FreeTracker();
  alias e: tracker[t] do
    e.valid := true;
    e.kind := kind;
    e.request := i;
    if kind != K_UNC then
      e.way := way;
      e.overwritten := false;
    end;
    e.line := line;
    e.poison := poison;
    e.mask := mask;
  end;
  SetCommandTag(t);
end;

procedure Respond(i: RequestIndex; poison: boolean; mask: Mask);
begin
  alias r: responseQueue[responseCount] do
    r.request := i;
    r.poison := poison;
    r.mask := mask;
  end;
  responseCount := responseCount + 1;
end;

procedure RespondRead(i: RequestIndex; poison: boolean; mask: Mask; data: Data);
begin
  Respond(i, poison, mask);
  responseQueue[responseCount - 1].data := data;
end;

-- Victim eviction, with a writeback when dirty
procedure Evict(way: Way);
begin
  alias v: tag[way] do
    if v.dirty then
      alias b: wbQueue[wbCount] do
        b.line := v.line;
        b.poison := v.poison;
        if v.poison then
          b.mask := PoisonedMask(v.line);
        else
          b.mask := 0;
        end;
      end;
      wbCount := wbCount + 1;
      wbTracker[wbTrackerCount] := v.line;
      wbTrackerCount := wbTrackerCount + 1;
      if v.poison & RecordHolds(v.line) then
        poisonRecord.pinned := true;
      end;
    elsif v.poison & RecordHolds(v.line) then
      ClearRecord();
    end;
  end;
end;

-- Every resource a verdict may need is reserved before it is taken.
function ResourcesFree(): boolean;
begin
  return commandCount < COMMAND_SLOTS
       & responseCount < RESPONSE_CREDITS
       & exists t: TrackerIndex do !tracker[t].valid end
       & wbCount < WRITEBACK_CREDITS
       & wbTrackerCount < WB_TRACKER_ENTRIES;
end;

-- Writeback hold. A command towards DDR5 waits for the writebacks of its
-- line that were already in the tracker at its verdict. A younger one is
-- read out by a command behind it and cannot be waited for.
function Held(c: Command): boolean;
begin
  if FAULT = 1 then
    return false;
  end;
  if c.op != MISS & c.op != UNC_RD & c.op != UNC_WR then
    return false;
  end;
  if FAULT = 3 then
    return exists k: 0..WB_TRACKER_ENTRIES-1 do
      k < wbTrackerCount & wbTracker[k] = c.line
    end;
  end;
  return exists k: 0..WB_TRACKER_ENTRIES-1 do
    k < c.olderWritebacks & wbTracker[k] = c.line
  end;
end;

function ReadoutExpected(line: Line): boolean;
var writebacks: 0..WRITEBACK_CREDITS;
var readouts: WbCount;
begin
  writebacks := 0;
  readouts := 0;
  for k: 0..WRITEBACK_CREDITS-1 do
    if k < wbCount then
      if wbQueue[k].line = line then
        writebacks := writebacks + 1;
      end;
    end;
  end;
  for k: 0..WB_TRACKER_ENTRIES-1 do
    if k < readoutCount then
      if readout[k].line = line then
        readouts := readouts + 1;
      end;
    end;
  end;
  return readouts < writebacks;
end;

procedure ReadOut(way: Way);
begin
  if isundefined(hbm[way].line) then
    error "evict names an empty HBM way";
  end;
  if !ReadoutExpected(hbm[way].line) then
    error "readout with no writeback of its line";
  end;
  readout[readoutCount].line := hbm[way].line;
  readout[readoutCount].data := hbm[way].data;
  readoutCount := readoutCount + 1;
end;

procedure PushCompletion(t: TrackerIndex; data: Data);
begin
  completionQueue[completionCount].tag := t;
  completionQueue[completionCount].data := data;
  completionCount := completionCount + 1;
end;


startstate
begin
  sent := 0;
  undefine request;
  undefine responseQueue;
  responseCount := 0;

  taken := 0;
  for w: Way do
    tag[w].valid := false;
    undefine tag[w].line;
    undefine tag[w].poison;
    undefine tag[w].dirty;
  end;
  undefine poisonRecord;
  poisonRecord.valid := false;
  quarantined := false;
  for t: TrackerIndex do
    undefine tracker[t];
    tracker[t].valid := false;
  end;
  undefine wbTracker;
  wbTrackerCount := 0;
  undefine commandQueue;
  commandCount := 0;

  undefine pchQueue;
  pchCount := 0;
  undefine hbm;
  undefine completionQueue;
  completionCount := 0;

  undefine wbQueue;
  wbCount := 0;
  undefine readout;
  readoutCount := 0;
  undefine wbcQueue;
  wbcCount := 0;
  for l: Line do
    ddr[l].version := 0;
    ddr[l].corrupt := false;
    ddr[l].poison := false;
    ddr[l].mask := 0;
  end;

  errorsLeft := ERROR_BUDGET;
end;


-- Fabric sends a read, a clean write, or a poisoned write with one of two
-- chunk masks
ruleset line: Line; kind: 0..3 do
  rule "fabric sends"
    sent < REQUEST_COUNT & sent - taken < REQUEST_CREDITS
  ==>
  var version: Version;
  begin
    version := LatestVersion(line);
    alias r: request[sent] do
      r.line := line;
      r.write := kind != 0;
      r.poison := kind >= 2;
      if kind = 3 then
        r.mask := 2;
      elsif kind = 2 then
        r.mask := 1;
      else
        r.mask := 0;
      end;
      if kind != 0 then
        r.version := version + 1;
      else
        r.version := version;
      end;
      r.answered := false;
    end;
    sent := sent + 1;
  end;
end;


-- Partition takes the verdict of its oldest request
ruleset victim: Way do
  rule "partition verdict"
    taken < sent & ResourcesFree()
    & (Hits(request[taken].line) | !CanAllocate()
       ? victim = 0
       : VictimAllowed(victim))
  ==>
  var i: RequestIndex;
  var w: Way;
  begin
    i := taken;
    alias r: request[i] do
      if Hits(r.line) then
        w := HitWay(r.line);
        if r.write then
          PushCommand(WR, r.line, w, false);
          SetCommandData(r.version, r.poison, r.mask);
          tag[w].dirty := true;
          tag[w].poison := r.poison;
          WriteRecord(r.line, r.poison, r.mask);
          MarkOverwritten(w);
          Respond(i, false, 0);
        else
          PushCommand(RD, r.line, w, false);
          if tag[w].poison then
            Track(K_RD, i, w, r.line, true, PoisonedMask(r.line));
          else
            Track(K_RD, i, w, r.line, false, 0);
          end;
        end;

      elsif CanAllocate() then
        w := victim;
        if r.write then
          PushCommand(WR, r.line, w, tag[w].valid & tag[w].dirty);
        else
          PushCommand(MISS, r.line, w, tag[w].valid & tag[w].dirty);
        end;
        if tag[w].valid then
          Evict(w);
        end;
        if FAULT != 6 then
          MarkOverwritten(w);
        end;
        tag[w].valid := true;
        tag[w].line := r.line;
        if r.write then
          SetCommandData(r.version, r.poison, r.mask);
          tag[w].poison := r.poison;
          tag[w].dirty := true;
          WriteRecord(r.line, r.poison, r.mask);
          Respond(i, false, 0);
        else
          tag[w].poison := false;
          tag[w].dirty := false;
          if RecordHolds(r.line) then
            Track(K_MISS, i, w, r.line, true, poisonRecord.mask);
          else
            Track(K_MISS, i, w, r.line, false, 0);
          end;
        end;

      else
        if r.write then
          PushCommand(UNC_WR, r.line, 0, false);
          undefine commandQueue[commandCount - 1].way;
          SetCommandData(r.version, r.poison, r.mask);
          if !r.poison & RecordHolds(r.line) & FAULT != 4 then
            ClearRecord();
          end;
          Respond(i, false, 0);
        else
          PushCommand(UNC_RD, r.line, 0, false);
          undefine commandQueue[commandCount - 1].way;
          if RecordHolds(r.line) then
            Track(K_UNC, i, 0, r.line, true, poisonRecord.mask);
          else
            Track(K_UNC, i, 0, r.line, false, 0);
          end;
        end;
      end;
    end;
    taken := taken + 1;
  end;
end;


-- Partition sends its oldest command to the pseudo-channel
rule "partition sends command"
  commandCount > 0 & pchCount < PCH_CREDITS & !Held(commandQueue[0])
==>
begin
  pchQueue[pchCount] := commandQueue[0];
  undefine pchQueue[pchCount].olderWritebacks;
  pchCount := pchCount + 1;
  for k: 0..COMMAND_SLOTS-1 do
    if k + 1 < commandCount then
      commandQueue[k] := commandQueue[k + 1];
    end;
  end;
  undefine commandQueue[commandCount - 1];
  commandCount := commandCount - 1;
end;


-- Pseudo-channel executes its oldest command
rule "pch executes"
  pchCount > 0
  & ((pchQueue[0].op != RD & pchQueue[0].op != MISS & pchQueue[0].op != UNC_RD)
     | completionCount < COMPLETION_CREDITS)
==>
var data: Data;
begin
  alias c: pchQueue[0] do
    switch c.op
    case RD:
      if isundefined(hbm[c.way].line) then
        error "RD of an empty HBM way";
      end;
      if hbm[c.way].line != c.line then
        error "RD finds another line in HBM";
      end;
      PushCompletion(c.tag, hbm[c.way].data);
    case WR:
      if c.evict then
        ReadOut(c.way);
      end;
      hbm[c.way].line := c.line;
      hbm[c.way].data := c.data;
    case MISS:
      if c.evict then
        ReadOut(c.way);
      end;
      data := ddr[c.line];
      hbm[c.way].line := c.line;
      hbm[c.way].data := data;
      PushCompletion(c.tag, data);
    case UNC_RD:
      PushCompletion(c.tag, ddr[c.line]);
    case UNC_WR:
      ddr[c.line] := c.data;
    end;
  end;
  for k: 0..PCH_CREDITS-1 do
    if k + 1 < pchCount then
      pchQueue[k] := pchQueue[k + 1];
    end;
  end;
  undefine pchQueue[pchCount - 1];
  pchCount := pchCount - 1;
end;


-- Partition takes a completion and answers the read
rule "partition takes completion"
  completionCount > 0 & responseCount < RESPONSE_CREDITS
==>
var t: TrackerIndex;
var data: Data;
begin
  t := completionQueue[0].tag;
  data := completionQueue[0].data;
  for k: 0..COMPLETION_CREDITS-1 do
    if k + 1 < completionCount then
      completionQueue[k] := completionQueue[k + 1];
    end;
  end;
  undefine completionQueue[completionCount - 1];
  completionCount := completionCount - 1;

  alias e: tracker[t] do
    if !e.valid then
      error "completion for a free tracker entry";
    end;
    if FAULT = 5 & e.kind = K_RD then
      RespondRead(e.request, e.poison, e.mask, data);
    elsif e.poison | data.poison then
      RespondRead(e.request, true, MaskOr(e.mask, data.mask), data);
    else
      RespondRead(e.request, false, 0, data);
    end;

    -- poison update
    if data.poison then
      if e.kind != K_UNC & !e.overwritten then
        if tag[e.way].valid & tag[e.way].line = e.line then
          tag[e.way].poison := true;
          if !poisonRecord.valid then
            poisonRecord.valid := true;
            poisonRecord.line := e.line;
            poisonRecord.mask := data.mask;
            poisonRecord.pinned := false;
          elsif poisonRecord.line = e.line then
            poisonRecord.mask := MaskOr(poisonRecord.mask, data.mask);
          end;
        end;
      end;
      quarantined := true;
    end;

    undefine e;
    e.valid := false;
  end;
end;


-- DDR5 queue pairs its oldest writeback with the data read out for it
rule "ddr writes back"
  wbCount > 0 & wbcCount < WBC_CREDITS
  & exists k: 0..WB_TRACKER_ENTRIES-1 do k < readoutCount & readout[k].line = wbQueue[0].line end
==>
var found: boolean;
var line: Line;
begin
  found := false;
  line := wbQueue[0].line;
  for k: 0..WB_TRACKER_ENTRIES-1 do
    if !found & k < readoutCount then
      if readout[k].line = line then
        found := true;
        ddr[line] := readout[k].data;
        if FAULT = 2 then
          ddr[line].poison := wbQueue[0].poison;
          ddr[line].mask := wbQueue[0].mask;
        else
          ddr[line].poison := wbQueue[0].poison | readout[k].data.poison;
          ddr[line].mask := MaskOr(wbQueue[0].mask, readout[k].data.mask);
        end;
        for j: 0..WB_TRACKER_ENTRIES-1 do
          if j >= k & j + 1 < readoutCount then
            readout[j] := readout[j + 1];
          end;
        end;
        undefine readout[readoutCount - 1];
        readoutCount := readoutCount - 1;
      end;
    end;
  end;

  for k: 0..WRITEBACK_CREDITS-1 do
    if k + 1 < wbCount then
      wbQueue[k] := wbQueue[k + 1];
    end;
  end;
  undefine wbQueue[wbCount - 1];
  wbCount := wbCount - 1;

  wbcQueue[wbcCount] := line;
  wbcCount := wbcCount + 1;
end;


-- Partition takes a writeback completion
rule "partition takes wbc"
  wbcCount > 0
==>
var line: Line;
begin
  line := wbcQueue[0];
  for k: 0..WBC_CREDITS-1 do
    if k + 1 < wbcCount then
      wbcQueue[k] := wbcQueue[k + 1];
    end;
  end;
  undefine wbcQueue[wbcCount - 1];
  wbcCount := wbcCount - 1;

  if wbTrackerCount = 0 then
    error "wbc with no writeback outstanding";
  end;
  if wbTracker[0] != line then
    error "wbc for another line than the oldest writeback";
  end;
  for k: 0..WB_TRACKER_ENTRIES-1 do
    if k + 1 < wbTrackerCount then
      wbTracker[k] := wbTracker[k + 1];
    end;
  end;
  undefine wbTracker[wbTrackerCount - 1];
  wbTrackerCount := wbTrackerCount - 1;

  for k: 0..COMMAND_SLOTS-1 do
    if k < commandCount then
      if commandQueue[k].olderWritebacks > 0 then
        commandQueue[k].olderWritebacks := commandQueue[k].olderWritebacks - 1;
      end;
    end;
  end;

  if RecordHolds(line) then
    if poisonRecord.pinned then
      ClearRecord();
    end;
  end;
end;


-- Fabric takes a response and checks it
rule "fabric takes response"
  responseCount > 0
==>
var truth: boolean;
var truthMask: Mask;
begin
  alias p: responseQueue[0] do
    alias r: request[p.request] do
      if r.answered then
        error "second response to one request";
      end;
      if r.write then
        if p.poison then
          error "write answered with poison";
        end;
      else
        for j: RequestIndex do
          if j < p.request then
            if !request[j].write & request[j].line = r.line & !request[j].answered then
              error "reads of one line answered out of order";
            end;
          end;
        end;
        if p.data.version != r.version then
          error "read returned stale data";
        end;
        truth := WrittenPoison(r.line, p.data.version) | p.data.corrupt;
        if p.data.corrupt then
          truthMask := FULL_MASK;
        else
          truthMask := WrittenMask(r.line, p.data.version);
        end;
        if p.poison != truth then
          error "read poison differs from the data it returned";
        end;
        if truth & !MaskCovers(p.mask, truthMask) then
          error "read mask misses a poisoned chunk";
        end;
        if !truth & p.mask != 0 then
          error "clean read with a chunk mask";
        end;
      end;
      r.answered := true;
    end;
  end;
  for k: 0..RESPONSE_CREDITS-1 do
    if k + 1 < responseCount then
      responseQueue[k] := responseQueue[k + 1];
    end;
  end;
  undefine responseQueue[responseCount - 1];
  responseCount := responseCount - 1;
end;


-- Memory errors
ruleset w: Way do
  rule "HBM data error"
    errorsLeft > 0 & !isundefined(hbm[w].line)
  ==>
  begin
    hbm[w].data.corrupt := true;
    hbm[w].data.poison := true;
    hbm[w].data.mask := FULL_MASK;
    errorsLeft := errorsLeft - 1;
  end;
end;

ruleset l: Line do
  rule "DDR5 data error"
    errorsLeft > 0
  ==>
  begin
    ddr[l].corrupt := true;
    ddr[l].poison := true;
    ddr[l].mask := FULL_MASK;
    errorsLeft := errorsLeft - 1;
  end;
end;


-- Drained end state, the only one allowed to have nothing else to do
rule "quiescent"
  sent = REQUEST_COUNT & taken = REQUEST_COUNT
  & (forall i: RequestIndex do request[i].answered end)
  & commandCount = 0 & pchCount = 0 & completionCount = 0 & responseCount = 0
  & wbCount = 0 & readoutCount = 0 & wbcCount = 0 & wbTrackerCount = 0
  & (forall t: TrackerIndex do !tracker[t].valid end)
==>
begin
end;


invariant "no line cached twice"
  forall a: Way do forall b: Way do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].line != tag[b].line
  end end;

invariant "record belongs to a poisoned line"
  poisonRecord.valid ->
    (poisonRecord.pinned
     | exists w: Way do tag[w].valid & tag[w].line = poisonRecord.line & tag[w].poison end);
