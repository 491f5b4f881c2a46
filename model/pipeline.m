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
  RECORD_CLEARS_BEFORE_COMPARE: true;
  WAKE_IF_SEEN: true;
  WAKE_IN_REPORT_CYCLE: true;

  -- edges from a completion at the top (trk_free, line_free) to the bank's record clearing; the
  -- fault adds two registers to that path
  LAG: RECORD_CLEARS_BEFORE_COMPARE ? 2 : 4;

type
  Address: enum {LineX, LineY};
  WayIndex: 0..1;
  Choice: 0..2;
  Operation: enum {ReadShared, ReadUnique, WriteBackFull, ProbeCleanInvalid};
  WayState: enum {StateI, StateSC, StateSD};
  Kind: enum {DataLlc, DataMem, FillMem, WbWrite, WbDrop, Retry, Bounce, VictimRead, NoResult};
  Count: 0..TRACKER_ENTRIES+BUFFER_LINES;
  SlotState: enum {SlotEmpty, SlotWaiting, SlotOut, SlotPending};
  Report: enum {NoReport, ReportFinal, ReportBounce};
  LagIndex: 0..LAG-1;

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
    noRetry: boolean;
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
    noRetry: boolean;
  end;

  DecodeRegister: record
    valid: boolean;
    reentry: boolean;
    hold: boolean;
    lineHold: boolean;
    woken: boolean;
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
  -- ghost: results at the merge's head that were decided before the queued victim read
  older: 0..MERGE_DEPTH;
  llc: array[WayIndex] of Content;
  memory: array[Address] of boolean;

  -- top: tracker entries and buffer lines as the guard sees them, their completion pulses
  -- (trk_free, line_free) and the bank's registered copy, and the bank's outstanding record
  top: array[Address] of Count;
  freed: array[LagIndex] of array[Address] of Count;
  busy: array[Address] of Count;

  -- guard with one kept held slot for the request sent with AllowRetry 0
  slot: SlotState;
  slotOp: Op;
  lineWait: boolean;
  seen: boolean;
  arrival: boolean;
  reentryValid: boolean;
  decode: DecodeRegister;
  port: boolean;
  report: Report;
  -- ghost: edges until completions that the guard saw at the pass have reached the bank's record
  stale: 0..LAG;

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

function Completion(): boolean;
begin
  return exists a: Address do freed[0][a] > 0 end;
end;

function Pulses(a: Address): 0..4*(TRACKER_ENTRIES+BUFFER_LINES);
var n: 0..4*(TRACKER_ENTRIES+BUFFER_LINES);
begin
  n := 0;
  for k: LagIndex do
    n := n + freed[k][a];
  end;
  return n;
end;

-- edges, this one included, until the completions of line a that the guard has seen reach the bank
function StaleEdges(a: Address): 0..LAG;
var n: 0..LAG;
begin
  n := 0;
  for k: LagIndex do
    if freed[k][a] > 0 & n = 0 then
      n := LAG - k;
    end;
  end;
  return n;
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

  d.result.noRetry := st.op.noRetry;
  if st.op.operation != ProbeCleanInvalid & OUTSTANDING_RETRY & st.outstanding then
    d.result.kind := st.op.noRetry ? Bounce : Retry;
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
          d.result.kind := st.op.noRetry ? Bounce : Retry;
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
          d.result.kind := st.op.noRetry ? Bounce : Retry;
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
  assert !(r.kind = Retry & r.noRetry) "RETRY of a request sent with AllowRetry 0";
  -- the merge reports the retired result of the kept slot's request to the guard
  if r.noRetry then
    report := r.kind = Bounce ? ReportBounce : ReportFinal;
  end;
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
  case Bounce:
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

-- the top's tracker and buffer lines and the bank's record take the decision's lines at edge 7
procedure MarkOutstanding(d: Decision);
var a: Address;
begin
  a := d.op.line;
  if d.result.kind = DataLlc | d.result.kind = DataMem | d.result.kind = FillMem then
    top[a] := top[a] + 1;
    busy[a] := busy[a] + 1;
  end;
  if d.victimRead then
    top[d.victimLine] := top[d.victimLine] + 1;
    busy[d.victimLine] := busy[d.victimLine] + 1;
  end;
  if d.snoop then
    top[d.victimLine] := top[d.victimLine] + 2;
    busy[d.victimLine] := busy[d.victimLine] + 2;
  end;
end;

-- a tracker entry or buffer line completes: trk_valid or line_valid falls and the free pulse is
-- raised at the same edge
procedure Complete(a: Address);
begin
  top[a] := top[a] - 1;
  freed[0][a] := freed[0][a] + 1;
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
       | (exists a: Address do trackers[a] > 0 | lines[a] > 0 | top[a] > 0 | busy[a] > 0 end)
       | slot != SlotEmpty | arrival | decode.valid | port | report != NoReport;
end;

function TopCanMove(): boolean;
begin
  return arrival | reentryValid | decode.valid | report != NoReport
       | (port & inputCount < INPUT_DEPTH) | (slot = SlotWaiting & !lineWait)
       | (exists a: Address do exists k: LagIndex do freed[k][a] > 0 end end);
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
  older := 0;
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
  for a: Address do
    top[a] := 0;
    for k: LagIndex do
      freed[k][a] := 0;
    end;
    busy[a] := 0;
  end;
  slot := SlotEmpty;
  undefine slotOp;
  lineWait := false;
  seen := false;
  arrival := false;
  reentryValid := false;
  undefine decode;
  decode.valid := false;
  port := false;
  report := NoReport;
  stale := 0;
  injected := false;
  probeDone := false;
end;

-- one clock edge: every register takes its next value from the current state

-- the merge may give the cycle to an older result of another bank, or to a victim read that has
-- waited its 16 cycles; by then every result of its bank decided before it has left (merge model),
-- so it passes only later ones; the decode stage may wait for bank space or a sequence stamp
ruleset victimFirst: boolean; otherBank: boolean; stall: boolean do
  rule "clock"
    !(victimFirst & otherBank)
    & (!victimFirst | (mergeCount > 0 & writebackCount > 0 & mergeCount < MERGE_DEPTH
                       & (older = 0 | !VICTIM_AFTER_OWN_BANK)))
    & (!otherBank | mergeCount < MERGE_DEPTH)
    & (!stall | reentryValid | arrival)
  ==>
  var issue: boolean;
      words: Set;
      next: Stage;
      nextCheck: Stage;
      nextDecision: Decision;
      completion: boolean;
      reentering: boolean;
      arriving: boolean;
      passed: boolean;
      held: boolean;
      lineHeld: boolean;
  begin
    issue := CanIssue();
    words := sram;
    completion := Completion();
    reentering := reentryValid;
    arriving := arrival;
    passed := false;

    -- top: the kept slot takes the merge's retire report, the decode register's verdict, departs
    -- for re-entry or is woken by a completion
    if report != NoReport then
      if report = ReportBounce then
        slot := SlotWaiting;
        lineWait := !((WAKE_IF_SEEN & seen) | (WAKE_IN_REPORT_CYCLE & completion));
      else
        slot := SlotEmpty;
        undefine slotOp;
        lineWait := false;
      end;
      seen := false;
      report := NoReport;
    elsif decode.valid then
      if decode.hold then
        slot := SlotWaiting;
        lineWait := decode.lineHold & !decode.woken & !completion;
      else
        slot := SlotPending;
        seen := false;
        passed := true;
      end;
    elsif slot = SlotWaiting & !lineWait then
      slot := SlotOut;
      reentryValid := true;
    elsif slot = SlotWaiting & completion then
      lineWait := false;
    elsif slot = SlotPending & completion then
      seen := true;
    end;

    -- top: guard verdict on the candidate, a re-entry ahead of the link; a request with
    -- AllowRetry 0 from the link is held in every case
    undefine decode;
    decode.valid := false;
    if !stall & (reentering | arriving) then
      lineHeld := top[slotOp.line] > 0;
      held := !reentering | lineHeld;
      decode.valid := true;
      decode.reentry := reentering;
      decode.hold := held;
      decode.lineHold := lineHeld;
      decode.woken := completion;
      if reentering then
        reentryValid := false;
      else
        arrival := false;
      end;
      if !held then
        stale := StaleEdges(slotOp.line);
      end;
    end;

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
      nextCheck.outstanding := busy[read.op.line] > 0;
      if read.op.noRetry then
        assert stale = 0 "compare can match a completion the guard saw";
      end;
    end;

    -- edge 8: tag result to the data banks
    if otherBank then
    elsif mergeCount > 0 & !victimFirst then
      Apply(merge[0]);
      PopMerge();
      if older > 0 then
        older := older - 1;
      end;
    elsif writebackCount > 0 then
      Apply(writebackQueue[0]);
      PopWriteback();
      older := 0;
    end;

    -- edge 7: rewrite, queue writes, merge input, outstanding record
    if decision.valid then
      MarkOutstanding(decision);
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
          writebackQueue[writebackCount].noRetry := false;
          writebackCount := writebackCount + 1;
          older := mergeCount;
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

    -- completions reach the bank's record LAG edges after the top
    for a: Address do
      busy[a] := busy[a] - freed[LAG - 1][a];
      for k := LAG - 1 to 1 by -1 do
        freed[k][a] := freed[k - 1][a];
      end;
      freed[0][a] := 0;
    end;
    if stale > 0 then
      stale := stale - 1;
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

    -- a request that passed the guard reaches the bank's input queue through the bank port,
    -- which sends one request a cycle
    if passed | port then
      if inputCount < INPUT_DEPTH & !injected then
        input[inputCount] := slotOp;
        inputCount := inputCount + 1;
        port := false;
      else
        port := true;
      end;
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
    input[inputCount].noRetry := false;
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
    input[inputCount].noRetry := false;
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
    input[inputCount].noRetry := false;
    inputCount := inputCount + 1;
    writebackPending[a] := true;
    holds[a] := false;
    injected := true;
  end;

  -- the requester's read sent again with AllowRetry 0 after its PCrdGrant, to the guard
  ruleset operation: Operation do
    rule "request sent again with AllowRetry 0"
      (operation = ReadShared | operation = ReadUnique)
      & slot = SlotEmpty & !arrival & !decode.valid & !port & report = NoReport
      & !requestPending[a] & !holds[a] & !writebackPending[a]
    ==>
    begin
      slotOp.operation := operation;
      slotOp.line := a;
      slotOp.noRetry := true;
      arrival := true;
      requestPending[a] := true;
    end;
  end;

  rule "CompAck"
    ackable[a] > 0
  ==>
  begin
    ackable[a] := ackable[a] - 1;
    grants[a] := grants[a] - 1;
    trackers[a] := trackers[a] - 1;
    Complete(a);
  end;

  rule "memory Comp"
    filled[a] > 0
  ==>
  begin
    filled[a] := filled[a] - 1;
    lines[a] := lines[a] - 1;
    memory[a] := true;
    Complete(a);
  end;
end;

rule "probe"
  !injected & !probeDone & inputCount < INPUT_DEPTH
==>
begin
  input[inputCount].operation := ProbeCleanInvalid;
  input[inputCount].line := LineX;
  input[inputCount].noRetry := false;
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
  Complete(a);
end;

invariant "no deadlock"
  Work() -> (CanIssue() | read.valid | check.valid | decision.valid | mergeCount > 0
             | writebackCount > 0 | EnvironmentCanMove() | TopCanMove());

-- every completion wakes the slot, so a slot that waits for one needs an entry still to complete
invariant "bounced request waits for no completion"
  (slot = SlotWaiting & lineWait)
    -> exists a: Address do top[a] > 0 | freed[0][a] > 0 end;

invariant "record is the top's lines and pulses in flight"
  forall a: Address do busy[a] = top[a] + Pulses(a) end;

