const
  INPUT_DEPTH: 2;
  QUEUE_DEPTH: 2;
  TRACKER_ENTRIES: 3;
  BUFFER_LINES: 2;
  MERGE_DEPTH: 2;

  -- set false one at a time to see each check fail
  SET_INTERLOCK: true;
  REWRITE_STALL: true;
  HOLD_VICTIM_WAY: true;
  OUTSTANDING_RETRY: true;
  VICTIM_AFTER_OWN_BANK: true;

type
  Address: enum {LineX, LineY};
  WayIndex: 0..1;
  Choice: 0..2;
  Operation: enum {ReadShared, ReadUnique, WriteBackFull, ProbeCleanInvalid};
  WayState: enum {StateI, StateSC, StateSD};
  Kind: enum {DataLlc, DataMem, FillMem, WbWrite, WbDrop, Retry, VictimRead, NoResult};

  Way: record
    tag: Address;
    state: WayState;
    held: boolean;
  end;

  Set: array[WayIndex] of Way;

  Content: record
    line: Address;
    fresh: boolean;
  end;

  Op: record
    operation: Operation;
    line: Address;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    words: Set;
    outstanding: boolean;
  end;

  TagResult: record
    kind: Kind;
    line: Address;
    way: WayIndex;
    victim: boolean;
    victimLine: Address;
    unique: boolean;
    operation: Operation;
  end;

  Decision: record
    valid: boolean;
    op: Op;
    rewrite: boolean;
    words: Set;
    result: TagResult;
    victimRead: boolean;
    victimLine: Address;
    snoop: boolean;
  end;

var
  -- bank
  input: array[0..INPUT_DEPTH-1] of Op;
  inputCount: 0..INPUT_DEPTH;
  sram: Set;
  directory: Set;
  read: Stage;
  check: Stage;
  decision: Decision;
  issuedBefore: array[0..1] of boolean;
  writebackQueue: array[0..QUEUE_DEPTH-1] of TagResult;
  writebackCount: 0..QUEUE_DEPTH;
  snoopCount: 0..QUEUE_DEPTH;
  snoopLine: array[0..QUEUE_DEPTH-1] of Address;
  trackers: array[Address] of 0..TRACKER_ENTRIES;
  grants: array[Address] of 0..TRACKER_ENTRIES;
  lines: array[Address] of 0..BUFFER_LINES;
  filled: array[Address] of 0..BUFFER_LINES;

  -- merge and data banks
  merge: array[0..MERGE_DEPTH-1] of TagResult;
  mergeCount: 0..MERGE_DEPTH;
  llc: array[WayIndex] of Content;
  memory: array[Address] of boolean;

  -- environment
  injected: boolean;
  probeDone: boolean;
  holds: array[Address] of boolean;
  ackable: array[Address] of 0..TRACKER_ENTRIES;
  writebackPending: array[Address] of boolean;
  requestPending: array[Address] of boolean;

-- queries

function Live(w: WayIndex; s: Set): boolean;
begin
  return s[w].state != StateI | s[w].held;
end;

function Find(a: Address; s: Set): Choice;
begin
  for w: WayIndex do
    if Live(w, s) then
      if s[w].tag = a then
        return w;
      end;
    end;
  end;
  return 2;
end;

function InFlight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if read.valid then n := n + 1; end;
  if check.valid then n := n + 1; end;
  if decision.valid then n := n + 1; end;
  return n;
end;

function FreeTrackers(): 0..TRACKER_ENTRIES;
begin
  return TRACKER_ENTRIES - trackers[LineX] - trackers[LineY];
end;

function FreeBuffers(): 0..BUFFER_LINES;
begin
  return BUFFER_LINES - lines[LineX] - lines[LineY];
end;

function Outstanding(a: Address): boolean;
begin
  return trackers[a] > 0 | lines[a] > 0;
end;

function CanIssue(): boolean;
var busy: boolean;
begin
  if inputCount = 0 then
    return false;
  end;
  -- the rewrite of the decision now in stage 6 takes the SRAM port at the next edge
  if REWRITE_STALL & decision.valid & decision.rewrite then
    return false;
  end;
  busy := false;
  if SET_INTERLOCK then
    busy := read.valid | check.valid;
  end;
  return !busy
       & QUEUE_DEPTH - writebackCount > InFlight()
       & QUEUE_DEPTH - snoopCount > InFlight()
       & FreeTrackers() >= 2 & FreeBuffers() >= 1;
end;

function VictimWaiting(w: WayIndex): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do i < writebackCount & writebackQueue[i].way = w end;
end;

-- decision of stage 6 from the words read at issue

procedure Allocate(var d: Decision; var s: Set; a: Address; var w: WayIndex; var ok: boolean);
var found: boolean;
begin
  ok := false;
  found := false;
  for v: WayIndex do
    if !found & !Live(v, s) & !(HOLD_VICTIM_WAY & VictimWaiting(v)) then
      found := true;
      w := v;
    end;
  end;
  for v: WayIndex do
    if !found & !(HOLD_VICTIM_WAY & VictimWaiting(v)) then
      found := true;
      w := v;
    end;
  end;
  if !found then
    return;
  end;
  ok := true;
  if Live(w, s) then
    if s[w].state = StateSD then
      d.result.victim := true;
      d.result.victimLine := s[w].tag;
      d.victimRead := true;
      d.victimLine := s[w].tag;
    end;
    if s[w].held then
      d.snoop := true;
      d.victimLine := s[w].tag;
    end;
  end;
  s[w].tag := a;
end;

procedure Decide(var d: Decision; st: Stage);
var s: Set;
    a: Address;
    h: Choice;
    w: WayIndex;
    ok: boolean;
begin
  undefine d;
  d.valid := true;
  d.op := st.op;
  d.rewrite := false;
  d.victimRead := false;
  d.snoop := false;
  d.result.kind := NoResult;
  d.result.victim := false;
  d.result.unique := st.op.operation = ReadUnique;
  d.result.operation := st.op.operation;
  s := st.words;
  a := st.op.line;
  d.result.line := a;
  h := Find(a, s);

  assert s = directory "decision made on words that miss an earlier operation";

  if st.op.operation != ProbeCleanInvalid & OUTSTANDING_RETRY & st.outstanding then
    d.result.kind := Retry;
  else
    switch st.op.operation
    case ReadShared:
      if h != 2 then
        if s[h].state != StateI then
          d.result.kind := DataLlc;
          d.result.way := h;
        else
          d.result.kind := DataMem;
        end;
      else
        Allocate(d, s, a, w, ok);
        if ok then
          s[w].state := StateSC;
          s[w].held := false;
          d.result.kind := FillMem;
          d.result.way := w;
          d.rewrite := true;
        else
          d.result.kind := Retry;
        end;
      end;
    case ReadUnique:
      if h != 2 then
        if s[h].state != StateI then
          d.result.kind := DataLlc;
          d.result.way := h;
        else
          d.result.kind := DataMem;
        end;
        s[h].state := StateI;
        s[h].held := true;
        d.rewrite := true;
      else
        Allocate(d, s, a, w, ok);
        if ok then
          s[w].state := StateI;
          s[w].held := true;
          d.result.kind := DataMem;
          d.result.way := w;
          d.rewrite := true;
        else
          d.result.kind := Retry;
        end;
      end;
    case WriteBackFull:
      if h != 2 then
        if s[h].held then
          s[h].state := StateSD;
          s[h].held := false;
          d.result.kind := WbWrite;
          d.result.way := h;
          d.rewrite := true;
        else
          d.result.kind := WbDrop;
        end;
      else
        d.result.kind := WbDrop;
      end;
    case ProbeCleanInvalid:
      if h != 2 then
        if s[h].state = StateSD then
          d.victimRead := true;
          d.victimLine := a;
          d.result.way := h;
        end;
        if s[h].held then
          d.snoop := true;
          d.victimLine := a;
        end;
        undefine s[h].tag;
        s[h].state := StateI;
        s[h].held := false;
        d.rewrite := true;
      end;
    endswitch;
  end;
  d.words := s;
  directory := s;
end;

-- data banks apply tag results in the order given

-- the requester writes a line as soon as it holds it unique
procedure Granted(r: TagResult);
begin
  requestPending[r.line] := false;
  ackable[r.line] := ackable[r.line] + 1;
  if r.unique then
    holds[r.line] := true;
    memory[r.line] := false;
    for w: WayIndex do
      if !isundefined(llc[w].line) then
        if llc[w].line = r.line then
          llc[w].fresh := false;
        end;
      end;
    end;
  end;
end;

procedure Apply(r: TagResult);
var a: Address;
begin
  a := r.line;
  if r.victim then
    assert !isundefined(llc[r.way].line) "victim read of a way that holds no data";
    assert llc[r.way].line = r.victimLine & llc[r.way].fresh "victim read returns another line's data";
    filled[r.victimLine] := filled[r.victimLine] + 1;
  end;
  switch r.kind
  case DataLlc:
    assert !isundefined(llc[r.way].line) "DATA_LLC of a way that holds no data";
    assert llc[r.way].line = a & llc[r.way].fresh "DATA_LLC returns stale data";
    Granted(r);
  case DataMem:
    assert memory[a] "DATA_MEM returns stale data";
    Granted(r);
  case FillMem:
    assert memory[a] "FILL_MEM returns stale data";
    llc[r.way].line := a;
    llc[r.way].fresh := true;
    Granted(r);
  case WbWrite:
    llc[r.way].line := a;
    llc[r.way].fresh := true;
    writebackPending[a] := false;
  case WbDrop:
    writebackPending[a] := false;
  case Retry:
    if r.operation = WriteBackFull then
      writebackPending[a] := false;
      holds[a] := true;
    else
      requestPending[a] := false;
    end;
  case VictimRead:
  endswitch;
end;

procedure Reserve(d: Decision);
var a: Address;
begin
  a := d.op.line;
  if d.result.kind = DataLlc | d.result.kind = DataMem | d.result.kind = FillMem then
    trackers[a] := trackers[a] + 1;
    grants[a] := grants[a] + 1;
  end;
  if d.victimRead then
    lines[d.victimLine] := lines[d.victimLine] + 1;
  end;
  if d.snoop then
    trackers[d.victimLine] := trackers[d.victimLine] + 1;
    lines[d.victimLine] := lines[d.victimLine] + 1;
  end;
end;

procedure PopMerge();
begin
  for i := 0 to MERGE_DEPTH - 2 do
    if i + 1 < mergeCount then
      merge[i] := merge[i + 1];
    end;
  end;
  undefine merge[mergeCount - 1];
  mergeCount := mergeCount - 1;
end;

procedure PopWriteback();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < writebackCount then
      writebackQueue[i] := writebackQueue[i + 1];
    end;
  end;
  undefine writebackQueue[writebackCount - 1];
  writebackCount := writebackCount - 1;
end;

function Work(): boolean;
begin
  return inputCount > 0 | read.valid | check.valid | decision.valid | mergeCount > 0
       | writebackCount > 0 | snoopCount > 0
       | (exists a: Address do trackers[a] > 0 | lines[a] > 0 end);
end;

function EnvironmentCanMove(): boolean;
begin
  return snoopCount > 0 | (exists a: Address do ackable[a] > 0 | filled[a] > 0 end);
end;

startstate
begin
  undefine input;
  inputCount := 0;
  for w: WayIndex do
    undefine sram[w];
    sram[w].state := StateI;
    sram[w].held := false;
    undefine llc[w];
  end;
  directory := sram;
  undefine read;
  read.valid := false;
  undefine check;
  check.valid := false;
  undefine decision;
  decision.valid := false;
  undefine writebackQueue;
  writebackCount := 0;
  undefine snoopLine;
  snoopCount := 0;
  undefine merge;
  mergeCount := 0;
  for a: Address do
    trackers[a] := 0;
    grants[a] := 0;
    lines[a] := 0;
    filled[a] := 0;
    memory[a] := true;
    holds[a] := false;
    ackable[a] := 0;
    writebackPending[a] := false;
    requestPending[a] := false;
  end;
  injected := false;
  probeDone := false;
end;

-- one clock edge: every register takes its next value from the current state

-- the merge may give the cycle to an older result of another bank, or to a victim read that has
-- waited its 16 cycles, which passes only results of other banks, so never one in this merge
ruleset victimFirst: boolean; otherBank: boolean do
  rule "clock"
    !(victimFirst & otherBank)
    & (!victimFirst | (mergeCount > 0 & writebackCount > 0 & mergeCount < MERGE_DEPTH
                       & !VICTIM_AFTER_OWN_BANK))
    & (!otherBank | mergeCount < MERGE_DEPTH)
  ==>
  var issue: boolean;
      words: Set;
      next: Stage;
      nextCheck: Stage;
      nextDecision: Decision;
  begin
    issue := CanIssue();
    words := sram;

    -- edge 6: decision, from the state before this edge
    if check.valid then
      Decide(nextDecision, check);
    else
      undefine nextDecision;
      nextDecision.valid := false;
    end;

    -- edge 5: words and the outstanding-line compare
    nextCheck := read;
    if read.valid then
      nextCheck.outstanding := Outstanding(read.op.line);
    end;

    -- edge 8: tag result to the data banks
    if otherBank then
    elsif mergeCount > 0 & !victimFirst then
      Apply(merge[0]);
      PopMerge();
    elsif writebackCount > 0 then
      Apply(writebackQueue[0]);
      PopWriteback();
    end;

    -- edge 7: rewrite, queue writes, merge input
    if decision.valid then
      if decision.rewrite then
        sram := decision.words;
      end;
      if decision.op.operation = ProbeCleanInvalid then
        if decision.victimRead then
          undefine writebackQueue[writebackCount];
          writebackQueue[writebackCount].kind := VictimRead;
          writebackQueue[writebackCount].line := decision.victimLine;
          writebackQueue[writebackCount].way := decision.result.way;
          writebackQueue[writebackCount].victim := true;
          writebackQueue[writebackCount].victimLine := decision.victimLine;
          writebackQueue[writebackCount].unique := false;
          writebackQueue[writebackCount].operation := ProbeCleanInvalid;
          writebackCount := writebackCount + 1;
        end;
      else
        assert mergeCount < MERGE_DEPTH "merge input overflow";
        merge[mergeCount] := decision.result;
        mergeCount := mergeCount + 1;
      end;
      if decision.snoop then
        snoopLine[snoopCount] := decision.victimLine;
        snoopCount := snoopCount + 1;
      end;
    end;

    if nextDecision.valid then
      Reserve(nextDecision);
    end;

    -- edge 4: issue
    undefine next;
    next.valid := false;
    if issue then
      next.valid := true;
      next.op := input[0];
      next.words := words;
      for i := 0 to INPUT_DEPTH - 2 do
        if i + 1 < inputCount then
          input[i] := input[i + 1];
        end;
      end;
      undefine input[inputCount - 1];
      inputCount := inputCount - 1;
    end;

    decision := nextDecision;
    check := nextCheck;
    read := next;
    injected := false;
  end;
end;

-- abstract requesters and the range, at most one new operation a cycle

ruleset a: Address do
  rule "ReadShared"
    !injected & inputCount < INPUT_DEPTH & !requestPending[a] & !holds[a] & !writebackPending[a]
  ==>
  begin
    input[inputCount].operation := ReadShared;
    input[inputCount].line := a;
    inputCount := inputCount + 1;
    requestPending[a] := true;
    injected := true;
  end;

  rule "ReadUnique"
    !injected & inputCount < INPUT_DEPTH & !requestPending[a] & !holds[a] & !writebackPending[a]
  ==>
  begin
    input[inputCount].operation := ReadUnique;
    input[inputCount].line := a;
    inputCount := inputCount + 1;
    requestPending[a] := true;
    injected := true;
  end;

  rule "WriteBackFull"
    !injected & inputCount < INPUT_DEPTH & holds[a] & !writebackPending[a]
  ==>
  begin
    input[inputCount].operation := WriteBackFull;
    input[inputCount].line := a;
    inputCount := inputCount + 1;
    writebackPending[a] := true;
    holds[a] := false;
    injected := true;
  end;

  rule "CompAck"
    ackable[a] > 0
  ==>
  begin
    ackable[a] := ackable[a] - 1;
    grants[a] := grants[a] - 1;
    trackers[a] := trackers[a] - 1;
  end;

  rule "memory Comp"
    filled[a] > 0
  ==>
  begin
    filled[a] := filled[a] - 1;
    lines[a] := lines[a] - 1;
    memory[a] := true;
  end;
end;

rule "probe"
  !injected & !probeDone & inputCount < INPUT_DEPTH
==>
begin
  input[inputCount].operation := ProbeCleanInvalid;
  input[inputCount].line := LineX;
  inputCount := inputCount + 1;
  probeDone := true;
  injected := true;
end;

-- the holder answers the snoop at the queue head with its dirty data, and the snoop is sent only
-- when no grant of its line waits for a CompAck
rule "snoop answered"
  snoopCount > 0 & grants[snoopLine[0]] = 0
==>
var a: Address;
begin
  a := snoopLine[0];
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < snoopCount then
      snoopLine[i] := snoopLine[i + 1];
    end;
  end;
  undefine snoopLine[snoopCount - 1];
  snoopCount := snoopCount - 1;
  filled[a] := filled[a] + 1;
  trackers[a] := trackers[a] - 1;
  holds[a] := false;
end;

invariant "no deadlock"
  Work() -> (CanIssue() | read.valid | check.valid | decision.valid | mergeCount > 0
             | writebackCount > 0 | EnvironmentCanMove());
