const
  -- LineY is used in runs 1 (ReadShared, LLC victims) and 2 (ReadUnique, SF victims). In
  -- those runs LineX is only read unique, written and written back and the held buffer never
  -- fills, and run 1 has only the CleanInvalid range, to bound the run. Runs 3 and 4 add retry
  -- credits (RetryAck, PCrdGrant, requests sent again with AllowRetry 0) with a held buffer of one
  -- entry that can fill, run 3 to the lines of run 0 and run 4 to those of run 1. Run 5 is run 3
  -- with two held entries, where a kept entry and another held request meet.
  RUN: 0;
  SECOND_LINE: RUN = 1 | RUN = 2 | RUN = 4;
  CREDITS: RUN >= 3;
  -- run 4 keeps one data value, so its data checks hold trivially and run 1 checks the data
  VALUES: RUN = 4 ? 1 : 2;

  TRACKER_ENTRIES: 3;
  BUFFER_LINES: 2;
  HELD_ENTRIES: RUN = 5 ? 2 : 1;
  BANK_QUEUE: 3;
  DATA_QUEUE: 4;

  -- set false one at a time to see each check fail
  CLEAR_BY_SNOOP_ONLY: true;
  MARK_AT_LAST_PROBE: true;
  HOLD_VICTIM_WAY: true;
  GUARD_OUTSTANDING: true;
  NO_FORWARD_ON_READ: true;
  NO_FORWARD_ON_CLEAN_UNIQUE: true;
  WAIT_FOR_SNOOPS: true;
  SNOOPS_DONE_AFTER_WRITE: true;
  ONE_SNOOP_PER_LINE: true;
  ONE_WRITE_PER_LINE: true;
  REENTRY_AFTER_OLDER_ONLY: true;
  KEEP_SLOT_UNTIL_DECIDED: true;
  ROOM_LESS_RESERVED: true;

type
  Requester: scalarset(2);
  TrackerId: scalarset(TRACKER_ENTRIES);
  BufferId: scalarset(BUFFER_LINES);
  Value: scalarset(VALUES);
  Address: enum {LineX, LineY};
  WayIndex: 0..1;
  Lookup: 0..2;

  CacheState: enum {I, SC, UC, UD};
  WayState: enum {StateI, StateSC, StateSD};
  Request: enum {ReadShared, ReadUnique, CleanUnique, WriteBackFull, Evict};
  RangeOperation: enum {CleanShared, CleanInvalid};
  Snoop: enum {SnpMakeInvalid, SnpCleanInvalid, SnpCleanShared, SnpShared, SnpUnique, SnpSharedFwd, SnpUniqueFwd};
  SnoopReply: enum {SnpResp, SnpRespData, SnpRespFwded, SnpRespDataFwded};
  Response: enum {CompData, Comp, CompDBIDResp, RetryAck, MemoryRead};
  Phase: enum {Idle, InNetwork, Held, Queued, Waiting, Retried};
  SnoopPhase: enum {NoSnoop, ToSend, Sent, Replied};
  AckPhase: enum {NoAck, AckWaited, AckSent};
  BufferState: enum {Free, Reserved, Filled, Completing};
  RangeState: enum {RangeIdle, RangeActive, ProbeQueued, ProbeDecided, RangeDone};
  Result: enum {DataLlc, FillMem, WbWrite, VictimRead, CompVictim};

  RequesterSet: array[Requester] of boolean;

  Way: record
    tag: Address;
    state: WayState;
    presence: RequesterSet;
    unique: boolean;
  end;

  Cache: record
    state: array[Address] of CacheState;
    value: array[Address] of Value;
    request: Request;
    line: Address;
    phase: Phase;
    heldByRange: boolean;
    heldByLine: boolean;
    woken: boolean;
    reentered: boolean;
    behindHeld: boolean;
    allowRetry: boolean;
    keep: boolean;
    bounced: boolean;
    grantInFlight: boolean;
    credit: boolean;
    early: boolean;
    response: Response;
    responseValue: Value;
    grant: CacheState;
    responseTracker: TrackerId;
    drop: boolean;
    copyback: boolean;
    copybackValid: boolean;
    copybackValue: Value;
  end;

  SnoopSlot: record
    phase: SnoopPhase;
    reply: SnoopReply;
    value: Value;
  end;

  TrackerEntry: record
    used: boolean;
    line: Address;
    snoop: Snoop;
    target: array[Requester] of SnoopSlot;
    forward: Requester;
    ack: AckPhase;
    waitGrant: boolean;
    buffer: BufferId;
    marked: boolean;
  end;

  BufferLine: record
    state: BufferState;
    line: Address;
    value: Value;
    behind: boolean;
    marked: boolean;
  end;

  BankSlot: record
    probe: boolean;
    requester: Requester;
  end;

  DataSlot: record
    kind: Result;
    requester: Requester;
    line: Address;
    grant: CacheState;
    tracker: TrackerId;
    victim: boolean;
    victimBuffer: BufferId;
    waiting: boolean;
  end;

var
  cache: array[Requester] of Cache;
  directory: array[WayIndex] of Way;
  tracker: array[TrackerId] of TrackerEntry;
  snoopQueue: array[0..TRACKER_ENTRIES-1] of TrackerId;
  snoopCount: 0..TRACKER_ENTRIES;
  buffer: array[BufferId] of BufferLine;
  writebackQueue: array[0..BUFFER_LINES-1] of BufferId;
  writebackCount: 0..BUFFER_LINES;
  bankQueue: array[0..BANK_QUEUE-1] of BankSlot;
  bankCount: 0..BANK_QUEUE;
  dataQueue: array[0..DATA_QUEUE-1] of DataSlot;
  dataCount: 0..DATA_QUEUE;
  llcData: Value;
  llcLine: Address;
  memory: array[Address] of Value;
  latest: array[Address] of Value;
  range: RangeState;
  operation: RangeOperation;
  snapshot: Value;
  writtenSinceProbe: boolean;

  -- retry list and reserved count of the guard
  retryList: array[0..1] of Requester;
  listCount: 0..2;
  reserved: 0..HELD_ENTRIES;

-- directory queries

function Live(w: WayIndex): boolean;
begin
  if directory[w].state != StateI then
    return true;
  end;
  return exists r: Requester do directory[w].presence[r] end;
end;

function IsData(w: WayIndex): boolean;
begin
  return w = 0 & directory[w].state != StateI;
end;

function Find(a: Address): Lookup;
begin
  for w: WayIndex do
    if Live(w) then
      if directory[w].tag = a then
        return w;
      end;
    end;
  end;
  return 2;
end;

function Holder(w: WayIndex): Requester;
begin
  for r: Requester do
    if directory[w].presence[r] then
      return r;
    end;
  end;
  error "held unique way without a holder";
end;

function Outstanding(a: Address): boolean;
begin
  return (exists t: TrackerId do tracker[t].used & tracker[t].line = a end)
       | (exists b: BufferId do buffer[b].state != Free & buffer[b].line = a end);
end;

function FreeTrackers(): 0..TRACKER_ENTRIES;
var n: 0..TRACKER_ENTRIES;
begin
  n := 0;
  for t: TrackerId do
    if !tracker[t].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeBuffers(): 0..BUFFER_LINES;
var n: 0..BUFFER_LINES;
begin
  n := 0;
  for b: BufferId do
    if buffer[b].state = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function InHeldBuffer(r: Requester): boolean;
begin
  return cache[r].phase = Held | (cache[r].phase = InNetwork & cache[r].reentered);
end;

-- a kept slot stays taken from its pass at the guard until its bank decision is final
function SlotTaken(r: Requester): boolean;
begin
  return InHeldBuffer(r) | (cache[r].keep & cache[r].phase = Queued);
end;

function HeldCount(): 0..2;
var n: 0..2;
begin
  n := 0;
  for r: Requester do
    if SlotTaken(r) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- slots neither taken nor owed to a credit already granted
function Room(): 0..HELD_ENTRIES;
begin
  if ROOM_LESS_RESERVED then
    if HeldCount() + reserved >= HELD_ENTRIES then
      return 0;
    end;
    return HELD_ENTRIES - HeldCount() - reserved;
  end;
  if HeldCount() >= HELD_ENTRIES then
    return 0;
  end;
  return HELD_ENTRIES - HeldCount();
end;

function Listed(r: Requester): boolean;
begin
  return exists i: 0..1 do i < listCount & retryList[i] = r end;
end;

-- a request that was given RETRY and has not yet been taken back into the held buffer
function Owed(r: Requester): boolean;
begin
  return (!isundefined(cache[r].response) & cache[r].response = RetryAck)
       | cache[r].phase = Retried
       | (cache[r].phase = InNetwork & !cache[r].allowRetry & !cache[r].reentered & !cache[r].keep);
end;

-- a credit granted and not yet used by a request that reached the guard
function CreditOut(r: Requester): 0..3;
var n: 0..3;
begin
  n := 0;
  if cache[r].grantInFlight then n := n + 1; end;
  if cache[r].credit then n := n + 1; end;
  if cache[r].phase = InNetwork & !cache[r].allowRetry & !cache[r].reentered & !cache[r].keep then
    n := n + 1;
  end;
  return n;
end;

function RangeBusy(): boolean;
begin
  return range = RangeActive | range = ProbeQueued | range = ProbeDecided;
end;

function Allocating(q: Request): boolean;
begin
  return q = ReadShared | q = ReadUnique | q = WriteBackFull;
end;

function SnoopPending(r: Requester; a: Address): boolean;
begin
  return exists t: TrackerId do
    tracker[t].used & tracker[t].line = a
    & (tracker[t].target[r].phase = ToSend | tracker[t].target[r].phase = Sent)
  end;
end;

function WritebackDecided(r: Requester; a: Address): boolean;
begin
  return cache[r].phase = Waiting & cache[r].request = WriteBackFull & cache[r].line = a;
end;

function GrantWaits(r: Requester): boolean;
var t: TrackerId;
begin
  if isundefined(cache[r].responseTracker) then
    return false;
  end;
  t := cache[r].responseTracker;
  return tracker[t].used & tracker[t].waitGrant
       & ((exists q: Requester do tracker[t].target[q].phase != NoSnoop end)
          | (SNOOPS_DONE_AFTER_WRITE & !isundefined(tracker[t].buffer)));
end;

function Quiet(): boolean;
begin
  return (forall r: Requester do cache[r].phase = Idle & isundefined(cache[r].response) & !cache[r].copyback end)
       & listCount = 0 & reserved = 0
       & (forall t: TrackerId do !tracker[t].used end)
       & (forall b: BufferId do buffer[b].state = Free end)
       & dataCount = 0 & writebackCount = 0 & bankCount = 0;
end;

-- home node state changes

-- a held event wakes every held request except a bounced one, which waits for a completion
procedure Wake();
begin
  for r: Requester do
    if cache[r].phase = Held & !cache[r].bounced then
      cache[r].woken := true;
    end;
  end;
end;

procedure Completed();
begin
  for r: Requester do
    if cache[r].phase = Held then
      cache[r].woken := true;
      cache[r].bounced := false;
    end;
  end;
end;

procedure ClearWay(w: WayIndex);
begin
  undefine directory[w];
  directory[w].state := StateI;
  directory[w].unique := false;
  for r: Requester do
    directory[w].presence[r] := false;
  end;
end;

procedure Tidy();
begin
  if !IsData(0) & dataCount = 0 & writebackCount = 0 then
    undefine llcData;
    undefine llcLine;
  end;
end;

procedure NewTracker(a: Address; var t: TrackerId);
var found: boolean;
begin
  found := false;
  for u: TrackerId do
    if !found & !tracker[u].used then
      found := true;
      t := u;
    end;
  end;
  assert found "tracker full at decision";
  undefine tracker[t];
  tracker[t].used := true;
  tracker[t].line := a;
  tracker[t].ack := NoAck;
  tracker[t].waitGrant := false;
  tracker[t].marked := false;
  for r: Requester do
    tracker[t].target[r].phase := NoSnoop;
  end;
end;

procedure ReserveBuffer(a: Address; var b: BufferId);
var found: boolean;
begin
  found := false;
  for c: BufferId do
    if !found & buffer[c].state = Free then
      found := true;
      b := c;
    end;
  end;
  assert found "no buffer line at decision";
  undefine buffer[b];
  buffer[b].state := Reserved;
  buffer[b].line := a;
  buffer[b].marked := false;
end;

procedure FreeBuffer(line: BufferId);
var b: BufferId;
begin
  b := line;
  undefine buffer[b];
  buffer[b].state := Free;
  for t: TrackerId do
    if tracker[t].used & !isundefined(tracker[t].buffer) then
      if tracker[t].buffer = b then
        undefine tracker[t].buffer;
      end;
    end;
  end;
  Completed();
end;

procedure FillBuffer(b: BufferId; v: Value);
begin
  assert buffer[b].state = Reserved "data for a line with no reserved sink";
  buffer[b].state := Filled;
  buffer[b].value := v;
  buffer[b].behind := exists c: BufferId do
    c != b & (buffer[c].state = Filled | buffer[c].state = Completing) & buffer[c].line = buffer[b].line
  end;
end;

function Any(targets: RequesterSet): boolean;
begin
  return exists r: Requester do targets[r] end;
end;

-- the tag result of a grant that snoops other holders of its own line carries wait
procedure WaitForSnoops(t: TrackerId; targets: RequesterSet);
begin
  tracker[t].waitGrant := WAIT_FOR_SNOOPS & Any(targets);
end;

procedure SendSnoops(t: TrackerId; s: Snoop; targets: RequesterSet);
var any: boolean;
begin
  tracker[t].snoop := s;
  any := false;
  for r: Requester do
    if targets[r] then
      tracker[t].target[r].phase := ToSend;
      any := true;
    end;
  end;
  if any then
    snoopQueue[snoopCount] := t;
    snoopCount := snoopCount + 1;
  end;
end;

procedure TryComplete(t: TrackerId);
begin
  if tracker[t].ack = NoAck
   & (forall r: Requester do tracker[t].target[r].phase = NoSnoop end) then
    undefine tracker[t];
    tracker[t].used := false;
    Completed();
  end;
end;

procedure Respond(r: Requester; k: Response);
begin
  assert isundefined(cache[r].response) "second response in flight to one requester";
  cache[r].response := k;
end;

procedure Grant(r: Requester; k: Response; g: CacheState; t: TrackerId);
begin
  Respond(r, k);
  cache[r].grant := g;
  cache[r].responseTracker := t;
end;

procedure PushData(k: Result; a: Address);
begin
  assert dataCount < DATA_QUEUE "data bank queue overflow";
  undefine dataQueue[dataCount];
  dataQueue[dataCount].kind := k;
  dataQueue[dataCount].line := a;
  dataQueue[dataCount].victim := false;
  dataQueue[dataCount].waiting := false;
  dataCount := dataCount + 1;
end;

procedure ForRequester(r: Requester; g: CacheState);
begin
  dataQueue[dataCount - 1].requester := r;
  dataQueue[dataCount - 1].grant := g;
end;

procedure WithTracker(t: TrackerId);
begin
  dataQueue[dataCount - 1].tracker := t;
end;

procedure WithVictim(victim: boolean; b: BufferId);
begin
  if victim then
    dataQueue[dataCount - 1].victim := true;
    dataQueue[dataCount - 1].victimBuffer := b;
  end;
end;

procedure PopData();
begin
  for i := 0 to DATA_QUEUE - 2 do
    if i + 1 < dataCount then
      dataQueue[i] := dataQueue[i + 1];
    end;
  end;
  undefine dataQueue[dataCount - 1];
  dataCount := dataCount - 1;
end;

function CanAllocate(w: WayIndex): boolean;
begin
  return !(w = 0 & HOLD_VICTIM_WAY & writebackCount > 0);
end;

-- victim handling when way w is taken for a new line
procedure Evacuate(w: WayIndex; var victim: boolean; var vb: BufferId);
var t: TrackerId;
    a: Address;
begin
  victim := false;
  if Live(w) then
    a := directory[w].tag;
    if IsData(w) then
      if directory[w].state = StateSD then
        ReserveBuffer(a, vb);
        victim := true;
      end;
      if exists r: Requester do directory[w].presence[r] end then
        NewTracker(a, t);
        SendSnoops(t, SnpMakeInvalid, directory[w].presence);
      end;
    elsif directory[w].unique then
      NewTracker(a, t);
      ReserveBuffer(a, tracker[t].buffer);
      SendSnoops(t, SnpUnique, directory[w].presence);
    else
      NewTracker(a, t);
      SendSnoops(t, SnpMakeInvalid, directory[w].presence);
    end;
  end;
  ClearWay(w);
end;

procedure Others(w: WayIndex; r: Requester; var targets: RequesterSet);
begin
  for q: Requester do
    targets[q] := directory[w].presence[q] & q != r;
  end;
end;

procedure OnlyHolder(w: WayIndex; r: Requester);
begin
  for q: Requester do
    directory[w].presence[q] := q = r;
  end;
end;

procedure Retry(r: Requester);
begin
  assert cache[r].allowRetry "RETRY of a request sent with AllowRetry 0";
  Respond(r, RetryAck);
  if CREDITS then
    retryList[listCount] := r;
    listCount := listCount + 1;
  end;
end;

-- a request in a kept slot goes back to wait in it for a completion
procedure Bounce(r: Requester);
begin
  cache[r].phase := Held;
  cache[r].heldByLine := true;
  cache[r].heldByRange := false;
  cache[r].woken := false;
  cache[r].bounced := true;
end;

-- a request leaving the held buffer is no longer older or younger than the others
procedure Depart(r: Requester);
begin
  cache[r].behindHeld := false;
  for q: Requester do
    if q != r then
      cache[q].behindHeld := false;
    end;
  end;
end;

-- the bank's RETRY sources
procedure Refuse(r: Requester);
begin
  if cache[r].keep then
    Bounce(r);
  else
    Retry(r);
  end;
end;

-- one request taken from the bank queue and decided
procedure DecideRequest(r: Requester);
var a: Address;
    w: Lookup;
    h: Requester;
    t: TrackerId;
    b: BufferId;
    victim: boolean;
    targets: RequesterSet;
    wasDirty: boolean;
    keep: RequesterSet;
begin
  a := cache[r].line;
  w := Find(a);
  cache[r].phase := Waiting;
  cache[r].early := false;

  if GUARD_OUTSTANDING & Outstanding(a) then
    Refuse(r);
    return;
  end;

  switch cache[r].request
  case ReadShared:
    if w = 2 then
      if !CanAllocate(0) then
        Refuse(r);
        return;
      end;
      Evacuate(0, victim, b);
      directory[0].tag := a;
      directory[0].state := StateSC;
      OnlyHolder(0, r);
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      PushData(FillMem, a);
      ForRequester(r, SC);
      WithTracker(t);
      WithVictim(victim, b);
    elsif IsData(w) then
      directory[w].presence[r] := true;
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      PushData(DataLlc, a);
      ForRequester(r, SC);
      WithTracker(t);
    elsif directory[w].unique then
      h := Holder(w);
      directory[w].unique := false;
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      if h = r then
        Grant(r, MemoryRead, SC, t);
      else
        directory[w].presence[r] := true;
        ReserveBuffer(a, tracker[t].buffer);
        for q: Requester do
          targets[q] := q = h;
        end;
        if NO_FORWARD_ON_READ then
          SendSnoops(t, SnpShared, targets);
          WaitForSnoops(t, targets);
          Grant(r, MemoryRead, SC, t);
        else
          tracker[t].forward := r;
          SendSnoops(t, SnpSharedFwd, targets);
        end;
      end;
    else
      directory[w].presence[r] := true;
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      Grant(r, MemoryRead, SC, t);
    end;

  case ReadUnique, CleanUnique:
    if w = 2 then
      Evacuate(1, victim, b);
      directory[1].tag := a;
      directory[1].state := StateSC;
      directory[1].unique := true;
      OnlyHolder(1, r);
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      if cache[r].request = ReadUnique then
        Grant(r, MemoryRead, UC, t);
      else
        Grant(r, Comp, UC, t);
      end;
    elsif IsData(w) then
      wasDirty := directory[w].state = StateSD;
      Others(w, r, targets);
      directory[w].state := StateI;
      directory[w].unique := true;
      OnlyHolder(w, r);
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      SendSnoops(t, SnpMakeInvalid, targets);
      WaitForSnoops(t, targets);
      if cache[r].request = ReadUnique then
        PushData(DataLlc, a);
        ForRequester(r, wasDirty ? UD : UC);
        WithTracker(t);
      elsif wasDirty then
        ReserveBuffer(a, b);
        PushData(CompVictim, a);
        ForRequester(r, UC);
        WithTracker(t);
        WithVictim(true, b);
      else
        Grant(r, Comp, UC, t);
      end;
    elsif directory[w].unique then
      h := Holder(w);
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      if h = r then
        if cache[r].request = ReadUnique then
          Grant(r, MemoryRead, UC, t);
        else
          Grant(r, Comp, UC, t);
        end;
      else
        OnlyHolder(w, r);
        for q: Requester do
          targets[q] := q = h;
        end;
        if cache[r].request = ReadUnique & NO_FORWARD_ON_READ then
          ReserveBuffer(a, tracker[t].buffer);
          SendSnoops(t, SnpUnique, targets);
          WaitForSnoops(t, targets);
          Grant(r, MemoryRead, UC, t);
        elsif cache[r].request = ReadUnique then
          tracker[t].forward := r;
          SendSnoops(t, SnpUniqueFwd, targets);
        elsif NO_FORWARD_ON_CLEAN_UNIQUE then
          ReserveBuffer(a, tracker[t].buffer);
          SendSnoops(t, SnpCleanInvalid, targets);
          WaitForSnoops(t, targets);
          Grant(r, Comp, UC, t);
        else
          tracker[t].forward := r;
          SendSnoops(t, SnpUniqueFwd, targets);
          Grant(r, Comp, UC, t);
        end;
      end;
    else
      Others(w, r, targets);
      directory[w].unique := true;
      OnlyHolder(w, r);
      NewTracker(a, t);
      tracker[t].ack := AckWaited;
      SendSnoops(t, SnpMakeInvalid, targets);
      WaitForSnoops(t, targets);
      if cache[r].request = ReadUnique then
        Grant(r, MemoryRead, UC, t);
      else
        Grant(r, Comp, UC, t);
      end;
    end;

  case Evict:
    if w != 2 then
      if directory[w].presence[r] then
        directory[w].presence[r] := false;
        directory[w].unique := false;
        if !IsData(w) & !(exists q: Requester do directory[w].presence[q] end) then
          ClearWay(w);
        end;
      end;
    end;
    Respond(r, Comp);

  case WriteBackFull:
    if w != 2 then
      if directory[w].presence[r] | !CLEAR_BY_SNOOP_ONLY then
        if w = 0 then
          directory[0].state := StateSD;
          directory[0].presence[r] := false;
          directory[0].unique := false;
          PushData(WbWrite, a);
          ForRequester(r, I);
        elsif CanAllocate(0) then
          keep := directory[1].presence;
          keep[r] := false;
          ClearWay(1);
          Evacuate(0, victim, b);
          directory[0].tag := a;
          directory[0].state := StateSD;
          directory[0].presence := keep;
          PushData(WbWrite, a);
          ForRequester(r, I);
          WithVictim(victim, b);
        else
          Refuse(r);
          return;
        end;
      else
        Respond(r, CompDBIDResp);
        cache[r].drop := true;
      end;
    elsif !CLEAR_BY_SNOOP_ONLY & CanAllocate(0) then
      Evacuate(0, victim, b);
      directory[0].tag := a;
      directory[0].state := StateSD;
      PushData(WbWrite, a);
          ForRequester(r, I);
          WithVictim(victim, b);
    elsif !CLEAR_BY_SNOOP_ONLY then
      Refuse(r);
      return;
    else
      Respond(r, CompDBIDResp);
      cache[r].drop := true;
    end;
  endswitch;
end;

-- the range's one probe, on LineX, from no requester
procedure DecideProbe();
var w: Lookup;
    t: TrackerId;
    b: BufferId;
    made: boolean;
begin
  w := Find(LineX);
  made := false;
  if w != 2 then
    if IsData(w) & directory[w].state = StateSD then
      ReserveBuffer(LineX, b);
      buffer[b].marked := true;
      writebackQueue[writebackCount] := b;
      writebackCount := writebackCount + 1;
    end;
    if operation = CleanShared then
      if IsData(w) then
        directory[w].state := StateSC;
      elsif directory[w].unique then
        NewTracker(LineX, t);
        made := true;
        ReserveBuffer(LineX, tracker[t].buffer);
        SendSnoops(t, SnpCleanShared, directory[w].presence);
      end;
    else
      if !IsData(w) & directory[w].unique then
        NewTracker(LineX, t);
        made := true;
        ReserveBuffer(LineX, tracker[t].buffer);
        SendSnoops(t, SnpCleanInvalid, directory[w].presence);
      elsif exists r: Requester do directory[w].presence[r] end then
        NewTracker(LineX, t);
        made := true;
        SendSnoops(t, SnpMakeInvalid, directory[w].presence);
      end;
      ClearWay(w);
    end;
  end;

  if made then
    tracker[t].marked := true;
    if !isundefined(tracker[t].buffer) then
      buffer[tracker[t].buffer].marked := true;
    end;
  end;
  if MARK_AT_LAST_PROBE then
    for u: TrackerId do
      if tracker[u].used then
        tracker[u].marked := true;
      end;
    end;
    for c: BufferId do
      if buffer[c].state != Free then
        buffer[c].marked := true;
      end;
    end;
  end;
  snapshot := latest[LineX];
  writtenSinceProbe := false;
  range := ProbeDecided;
end;

-- enabling conditions of the home node, data banks, memory and replies

function CanReply(r: Requester): boolean;
begin
  return !isundefined(cache[r].response) & !GrantWaits(r);
end;

function CanAnswerSnoop(t: TrackerId; r: Requester): boolean;
begin
  return tracker[t].used & tracker[t].target[r].phase = Sent;
end;

function LineHolds(r: Requester; reentering: boolean): boolean;
begin
  return GUARD_OUTSTANDING
       & (Outstanding(cache[r].line)
          | exists q: Requester do
              q != r & InHeldBuffer(q) & cache[q].line = cache[r].line
              & !(REENTRY_AFTER_OLDER_ONLY & reentering & !cache[r].behindHeld)
            end);
end;

function HoldsByLine(r: Requester): boolean;
begin
  return LineHolds(r, cache[r].reentered);
end;

function HoldsByRange(r: Requester): boolean;
begin
  return Allocating(cache[r].request) & RangeBusy() & cache[r].line = LineX;
end;

function BankRoom(): boolean;
begin
  return bankCount < BANK_QUEUE;
end;

function CanGuard(r: Requester): boolean;
begin
  return cache[r].phase = InNetwork
       & (HoldsByLine(r) | HoldsByRange(r) | BankRoom()
          | (CREDITS & !cache[r].allowRetry & !cache[r].reentered));
end;

function CanGrantCredit(): boolean;
begin
  return CREDITS & listCount > 0 & Room() > 0;
end;

function ReentryReady(r: Requester): boolean;
begin
  return cache[r].phase = Held
       & (!cache[r].heldByRange | !RangeBusy())
       & (!cache[r].heldByLine | cache[r].woken);
end;

-- one at a time, oldest first
function CanReenter(r: Requester): boolean;
begin
  return ReentryReady(r)
       & !(exists q: Requester do
             q != r & ((cache[q].phase = InNetwork & cache[q].reentered)
                       | (cache[r].behindHeld & ReentryReady(q)))
           end);
end;

function CanDecide(): boolean;
begin
  return bankCount > 0 & FreeTrackers() >= 2 & FreeBuffers() >= 1;
end;

function CanIssueSnoop(r: Requester): boolean;
var t: TrackerId;
begin
  if snoopCount = 0 then
    return false;
  end;
  t := snoopQueue[0];
  return tracker[t].target[r].phase = ToSend
       & !(exists u: TrackerId do
             u != t & tracker[u].used & tracker[u].line = tracker[t].line
             & (tracker[u].ack != NoAck
                | (ONE_SNOOP_PER_LINE
                   & exists q: Requester do
                       tracker[u].target[q].phase = Sent | tracker[u].target[q].phase = Replied
                     end))
           end);
end;

function CanTakeReply(t: TrackerId; r: Requester): boolean;
begin
  return tracker[t].used & tracker[t].target[r].phase = Replied;
end;

function CanTakeAck(t: TrackerId): boolean;
begin
  return tracker[t].used & tracker[t].ack = AckSent;
end;

function CanRunDataBank(): boolean;
begin
  return dataCount > 0 & !dataQueue[0].waiting;
end;

function CanWriteMemory(b: BufferId): boolean;
begin
  return buffer[b].state = Filled
       & !(ONE_WRITE_PER_LINE & buffer[b].behind
           & exists c: BufferId do
               c != b & (buffer[c].state = Filled | buffer[c].state = Completing)
               & buffer[c].line = buffer[b].line
             end);
end;

function CanSendProbe(): boolean;
begin
  return range = RangeActive & bankCount < BANK_QUEUE
       & !(exists r: Requester do cache[r].early end);
end;

function CanFinishRange(): boolean;
begin
  return range = ProbeDecided
       & !(exists t: TrackerId do tracker[t].used & tracker[t].marked end)
       & !(exists b: BufferId do buffer[b].state != Free & buffer[b].marked end);
end;

-- a re-entry that the guard would hold again at once changes only wake flags and is not counted,
-- because two held requests could pass the turn between them for ever
function Progress(): boolean;
begin
  return CanDecide() | CanRunDataBank() | writebackCount > 0 | CanSendProbe() | CanFinishRange()
       | CanGrantCredit()
       | (exists r: Requester do
            CanReply(r) | CanGuard(r) | CanIssueSnoop(r) | cache[r].copyback
            | cache[r].grantInFlight | (cache[r].phase = Retried & cache[r].credit)
            | (CanReenter(r) & !LineHolds(r, true) & !HoldsByRange(r))
          end)
       | (exists t: TrackerId do
            CanTakeAck(t) | exists r: Requester do CanAnswerSnoop(t, r) | CanTakeReply(t, r) end
          end)
       | (exists b: BufferId do CanWriteMemory(b) | buffer[b].state = Completing end);
end;

startstate
begin
  undefine cache;
  for r: Requester do
    for a: Address do
      cache[r].state[a] := I;
    end;
    cache[r].phase := Idle;
    cache[r].copyback := false;
    cache[r].drop := false;
    cache[r].early := false;
    cache[r].reentered := false;
    cache[r].behindHeld := false;
    cache[r].allowRetry := true;
    cache[r].keep := false;
    cache[r].bounced := false;
    cache[r].grantInFlight := false;
    cache[r].credit := false;
  end;
  for w: WayIndex do
    ClearWay(w);
  end;
  undefine tracker;
  for t: TrackerId do
    tracker[t].used := false;
  end;
  undefine buffer;
  for b: BufferId do
    buffer[b].state := Free;
  end;
  undefine snoopQueue;
  snoopCount := 0;
  undefine writebackQueue;
  writebackCount := 0;
  undefine bankQueue;
  bankCount := 0;
  undefine dataQueue;
  dataCount := 0;
  undefine llcData;
  undefine llcLine;
  undefine memory;
  undefine latest;
  range := RangeIdle;
  undefine operation;
  undefine snapshot;
  writtenSinceProbe := false;
  undefine retryList;
  listCount := 0;
  reserved := 0;
end;

-- memory starts with one value per line
ruleset v: Value do
  rule "memory initial values"
    isundefined(memory[LineX])
  ==>
  begin
    for a: Address do
      memory[a] := v;
      latest[a] := v;
    end;
  end;
end;

-- requesters

ruleset r: Requester; a: Address do

  rule "ReadShared"
    (a = LineX & (RUN = 0 | RUN = 3 | RUN = 5) | a = LineY & (RUN = 1 | RUN = 4)) & !isundefined(memory[LineX]) & cache[r].phase = Idle & cache[r].state[a] = I
  ==>
  begin
    cache[r].request := ReadShared;
    cache[r].line := a;
    cache[r].phase := InNetwork;
  end;

  rule "ReadUnique"
    (a = LineX | RUN = 2) & !isundefined(memory[LineX]) & cache[r].phase = Idle & cache[r].state[a] = I
  ==>
  begin
    cache[r].request := ReadUnique;
    cache[r].line := a;
    cache[r].phase := InNetwork;
  end;

  rule "CleanUnique"
    !SECOND_LINE & a = LineX & cache[r].phase = Idle & cache[r].state[a] = SC
  ==>
  begin
    cache[r].request := CleanUnique;
    cache[r].line := a;
    cache[r].phase := InNetwork;
  end;

  rule "Evict"
    !SECOND_LINE & a = LineX & cache[r].phase = Idle & (cache[r].state[a] = SC | cache[r].state[a] = UC)
  ==>
  begin
    cache[r].state[a] := I;
    undefine cache[r].value[a];
    cache[r].request := Evict;
    cache[r].line := a;
    cache[r].phase := InNetwork;
  end;

  rule "silent eviction"
    !SECOND_LINE & (cache[r].state[a] = SC | cache[r].state[a] = UC)
    & !(cache[r].phase != Idle & cache[r].line = a)
  ==>
  begin
    cache[r].state[a] := I;
    undefine cache[r].value[a];
  end;

  rule "WriteBackFull"
    a = LineX & cache[r].phase = Idle & cache[r].state[a] = UD & !cache[r].copyback
  ==>
  begin
    cache[r].request := WriteBackFull;
    cache[r].line := a;
    cache[r].phase := InNetwork;
  end;

  ruleset v: Value do
    rule "store"
      (cache[r].state[a] = UC | cache[r].state[a] = UD)
      & !(cache[r].phase != Idle & cache[r].line = a & cache[r].request = WriteBackFull)
      & a = LineX
    ==>
    begin
      cache[r].state[a] := UD;
      cache[r].value[a] := v;
      latest[a] := v;
      if a = LineX then
        writtenSinceProbe := true;
      end;
    end;
  end;

end;

-- responses at the requester

ruleset r: Requester do
  rule "response at requester"
    CanReply(r)
  ==>
  var a: Address;
      t: TrackerId;
  begin
    a := cache[r].line;
    -- the response side reads memory for DATA_MEM as late as it can
    if cache[r].response = MemoryRead then
      cache[r].response := CompData;
      cache[r].responseValue := memory[a];
    end;
    switch cache[r].response
    case CompData:
      assert cache[r].phase = Waiting
           & (cache[r].request = ReadShared | cache[r].request = ReadUnique)
           "unexpected CompData";
      -- the second line only makes victims, so its copies are dropped at once
      if a = LineX then
        cache[r].state[a] := cache[r].grant;
        cache[r].value[a] := cache[r].responseValue;
      end;
      t := cache[r].responseTracker;
      assert tracker[t].used & tracker[t].ack = AckWaited "grant without a CompAck wait";
      tracker[t].ack := AckSent;
      cache[r].phase := Idle;
    case Comp:
      assert cache[r].phase = Waiting
           & (cache[r].request = CleanUnique | cache[r].request = Evict)
           "unexpected Comp";
      if cache[r].request = CleanUnique then
        if cache[r].state[a] = SC then
          cache[r].state[a] := UC;
        end;
        t := cache[r].responseTracker;
        assert tracker[t].used & tracker[t].ack = AckWaited "grant without a CompAck wait";
        tracker[t].ack := AckSent;
      end;
      cache[r].phase := Idle;
    case CompDBIDResp:
      assert cache[r].phase = Waiting & cache[r].request = WriteBackFull "unexpected CompDBIDResp";
      if cache[r].drop then
        assert cache[r].state[a] != UD "dirty line dropped by WB_DROP";
      else
        assert !cache[r].copyback "two CopyBackWrData in flight";
        cache[r].copyback := true;
        cache[r].copybackValid := cache[r].state[a] != I;
        if cache[r].state[a] != I then
          cache[r].copybackValue := cache[r].value[a];
        end;
      end;
      cache[r].state[a] := I;
      undefine cache[r].value[a];
      cache[r].phase := Idle;
    case RetryAck:
      assert cache[r].phase = Waiting "unexpected RetryAck";
      assert cache[r].allowRetry "RetryAck for a request sent with AllowRetry 0";
      if CREDITS then
        cache[r].phase := Retried;
      else
        cache[r].phase := InNetwork;
      end;
    endswitch;
    if cache[r].phase = Idle then
      cache[r].allowRetry := true;
    end;
    undefine cache[r].response;
    undefine cache[r].responseValue;
    undefine cache[r].grant;
    undefine cache[r].responseTracker;
    cache[r].drop := false;
  end;
end;

-- snoops at the requester

ruleset t: TrackerId; r: Requester do
  rule "snoop at requester"
    CanAnswerSnoop(t, r)
  ==>
  var a: Address;
      s: CacheState;
      f: Requester;
  begin
    a := tracker[t].line;
    s := cache[r].state[a];
    tracker[t].target[r].phase := Replied;
    tracker[t].target[r].reply := SnpResp;
    switch tracker[t].snoop
    case SnpMakeInvalid:
      assert s != UD "SnpMakeInvalid reached a dirty holder";
      cache[r].state[a] := I;
    case SnpCleanInvalid, SnpUnique:
      if s = UD then
        tracker[t].target[r].reply := SnpRespData;
        tracker[t].target[r].value := cache[r].value[a];
      end;
      cache[r].state[a] := I;
    case SnpCleanShared:
      if s = UD then
        tracker[t].target[r].reply := SnpRespData;
        tracker[t].target[r].value := cache[r].value[a];
        cache[r].state[a] := UC;
      end;
    case SnpShared:
      if s = UD then
        tracker[t].target[r].reply := SnpRespData;
        tracker[t].target[r].value := cache[r].value[a];
      end;
      if s != I then
        cache[r].state[a] := SC;
      end;
    -- forwarding snoops are sent only with a NO_FORWARD switch set false
    case SnpSharedFwd, SnpUniqueFwd:
      if s != I then
        f := tracker[t].forward;
        Respond(f, CompData);
        cache[f].responseValue := cache[r].value[a];
        cache[f].responseTracker := t;
        if tracker[t].snoop = SnpSharedFwd then
          cache[f].grant := SC;
          if s = UD then
            tracker[t].target[r].reply := SnpRespDataFwded;
            tracker[t].target[r].value := cache[r].value[a];
          else
            tracker[t].target[r].reply := SnpRespFwded;
          end;
          cache[r].state[a] := SC;
        else
          cache[f].grant := s = UD ? UD : UC;
          tracker[t].target[r].reply := SnpRespFwded;
          cache[r].state[a] := I;
        end;
      end;
    endswitch;
    if cache[r].state[a] = I then
      undefine cache[r].value[a];
    end;
  end;
end;

-- home node: guard

ruleset r: Requester do
  rule "guard"
    CanGuard(r)
  ==>
  var byLine: boolean;
      byRange: boolean;
  begin
    byLine := HoldsByLine(r);
    byRange := HoldsByRange(r);
    if CREDITS & !cache[r].allowRetry & !cache[r].reentered then
      -- a request sent again with AllowRetry 0 takes its reservation and is held in every case
      assert reserved > 0 "AllowRetry 0 with no reservation";
      assert HeldCount() < HELD_ENTRIES "no held entry for a reserved request";
      reserved := reserved - 1;
      cache[r].keep := true;
      cache[r].behindHeld := exists q: Requester do q != r & SlotTaken(q) end;
      cache[r].phase := Held;
      cache[r].heldByLine := byLine;
      cache[r].heldByRange := byRange;
      cache[r].woken := false;
    elsif byLine | byRange then
      -- a re-entering request keeps its entry and its age
      if cache[r].reentered then
        cache[r].phase := Held;
        cache[r].heldByLine := byLine;
        cache[r].heldByRange := byRange;
        cache[r].woken := false;
        cache[r].reentered := false;
      elsif (CREDITS ? Room() > listCount : HeldCount() < HELD_ENTRIES | SECOND_LINE) then
        cache[r].behindHeld := exists q: Requester do q != r & SlotTaken(q) end;
        cache[r].phase := Held;
        cache[r].heldByLine := byLine;
        cache[r].heldByRange := byRange;
        cache[r].woken := false;
      else
        cache[r].phase := Waiting;
        Retry(r);
      end;
    elsif BankRoom() then
      bankQueue[bankCount].probe := false;
      bankQueue[bankCount].requester := r;
      bankCount := bankCount + 1;
      cache[r].phase := Queued;
      if cache[r].reentered then
        cache[r].keep := cache[r].keep & KEEP_SLOT_UNTIL_DECIDED;
        cache[r].reentered := false;
        -- a kept entry keeps its age until the bank's decision is final
        if !cache[r].keep then
          Depart(r);
        end;
        Wake();
      end;
    end;
  end;

  rule "held request re-enters"
    CanReenter(r)
  ==>
  begin
    cache[r].phase := InNetwork;
    cache[r].heldByLine := false;
    cache[r].heldByRange := false;
    cache[r].woken := false;
    cache[r].reentered := true;
    Wake();
  end;
end;

-- home node: bank decision

rule "bank decision"
  CanDecide()
==>
var slot: BankSlot;
begin
  slot := bankQueue[0];
  for i := 0 to BANK_QUEUE - 2 do
    if i + 1 < bankCount then
      bankQueue[i] := bankQueue[i + 1];
    end;
  end;
  undefine bankQueue[bankCount - 1];
  bankCount := bankCount - 1;
  if slot.probe then
    DecideProbe();
  else
    DecideRequest(slot.requester);
    -- a final result frees the kept slot
    if cache[slot.requester].keep & cache[slot.requester].phase != Held then
      cache[slot.requester].keep := false;
      Depart(slot.requester);
      Wake();
    end;
  end;
  Tidy();
end;

-- home node: retry credits

rule "credit granted"
  CanGrantCredit()
==>
var r: Requester;
begin
  r := retryList[0];
  if listCount = 2 then
    retryList[0] := retryList[1];
    undefine retryList[1];
  else
    undefine retryList[0];
  end;
  listCount := listCount - 1;
  reserved := reserved + 1;
  assert !cache[r].grantInFlight "second PCrdGrant in flight to one requester";
  cache[r].grantInFlight := true;
end;

ruleset r: Requester do
  rule "PCrdGrant at requester"
    cache[r].grantInFlight
  ==>
  begin
    assert !cache[r].credit "second credit for one retried request";
    cache[r].grantInFlight := false;
    cache[r].credit := true;
  end;

  rule "request sent again"
    cache[r].phase = Retried & cache[r].credit
  ==>
  begin
    cache[r].credit := false;
    cache[r].allowRetry := false;
    cache[r].phase := InNetwork;
  end;
end;

-- home node: snoop issue, one flit at a time from the queue head

ruleset r: Requester do
  rule "snoop issue"
    CanIssueSnoop(r)
  ==>
  var t: TrackerId;
  begin
    t := snoopQueue[0];
    tracker[t].target[r].phase := Sent;
    if forall q: Requester do tracker[t].target[q].phase != ToSend end then
      for i := 0 to TRACKER_ENTRIES - 2 do
        if i + 1 < snoopCount then
          snoopQueue[i] := snoopQueue[i + 1];
        end;
      end;
      undefine snoopQueue[snoopCount - 1];
      snoopCount := snoopCount - 1;
    end;
  end;
end;

-- home node: snoop responses and CompAck

ruleset t: TrackerId; r: Requester do
  rule "snoop response at home"
    CanTakeReply(t, r)
  ==>
  var reply: SnoopReply;
  begin
    reply := tracker[t].target[r].reply;
    if reply = SnpRespData | reply = SnpRespDataFwded then
      assert !isundefined(tracker[t].buffer) "snoop data with no reserved line";
      FillBuffer(tracker[t].buffer, tracker[t].target[r].value);
    elsif !isundefined(tracker[t].buffer) then
      if buffer[tracker[t].buffer].state = Reserved then
        FreeBuffer(tracker[t].buffer);
      end;
    end;
    undefine tracker[t].target[r];
    tracker[t].target[r].phase := NoSnoop;
    TryComplete(t);
  end;
end;

ruleset t: TrackerId do
  rule "CompAck at home"
    CanTakeAck(t)
  ==>
  begin
    tracker[t].ack := NoAck;
    TryComplete(t);
  end;
end;


-- data banks: tag results for the LLC way, in order

rule "victim read leaves the writeback queue"
  writebackCount > 0
==>
var b: BufferId;
begin
  b := writebackQueue[0];
  for i := 0 to BUFFER_LINES - 2 do
    if i + 1 < writebackCount then
      writebackQueue[i] := writebackQueue[i + 1];
    end;
  end;
  undefine writebackQueue[writebackCount - 1];
  writebackCount := writebackCount - 1;
  PushData(VictimRead, buffer[b].line);
  WithVictim(true, b);
end;

rule "data bank"
  CanRunDataBank()
==>
var slot: DataSlot;
begin
  slot := dataQueue[0];
  if slot.victim then
    assert llcLine = buffer[slot.victimBuffer].line "victim read returns another line's data";
    FillBuffer(slot.victimBuffer, llcData);
    dataQueue[0].victim := false;
    undefine dataQueue[0].victimBuffer;
  end;
  switch slot.kind
  case DataLlc:
    Grant(slot.requester, CompData, slot.grant, slot.tracker);
    cache[slot.requester].responseValue := llcData;
    PopData();
  case FillMem:
    llcData := memory[slot.line];
    llcLine := slot.line;
    Grant(slot.requester, CompData, slot.grant, slot.tracker);
    cache[slot.requester].responseValue := llcData;
    PopData();
  case WbWrite:
    Respond(slot.requester, CompDBIDResp);
    dataQueue[0].waiting := true;
  case VictimRead:
    PopData();
  case CompVictim:
    Grant(slot.requester, Comp, slot.grant, slot.tracker);
    PopData();
  endswitch;
  Tidy();
end;

ruleset r: Requester do
  rule "CopyBackWrData at the data bank"
    cache[r].copyback
  ==>
  begin
    assert dataCount > 0 "unexpected CopyBackWrData";
    assert dataQueue[0].kind = WbWrite & dataQueue[0].waiting & dataQueue[0].requester = r
           "unexpected CopyBackWrData";
    assert cache[r].copybackValid "WB_WRITE took invalid CopyBackWrData into the LLC";
    llcData := cache[r].copybackValue;
    llcLine := dataQueue[0].line;
    cache[r].copyback := false;
    undefine cache[r].copybackValid;
    undefine cache[r].copybackValue;
    PopData();
    Tidy();
  end;
end;

-- coalescing buffer and memory

ruleset b: BufferId do
  rule "WriteNoSnpFull"
    CanWriteMemory(b)
  ==>
  begin
    memory[buffer[b].line] := buffer[b].value;
    buffer[b].state := Completing;
  end;

  rule "memory Comp"
    buffer[b].state = Completing
  ==>
  begin
    FreeBuffer(b);
  end;
end;

-- range

ruleset op: RangeOperation do
  rule "range start"
    range = RangeIdle & !isundefined(memory[LineX]) & !(RUN != 0 & RUN != 2 & op = CleanShared)
  ==>
  begin
    operation := op;
    range := RangeActive;
    for r: Requester do
      cache[r].early := cache[r].phase = Queued;
    end;
  end;
end;

rule "probe sent"
  CanSendProbe()
==>
begin
  bankQueue[bankCount].probe := true;
  bankCount := bankCount + 1;
  range := ProbeQueued;
end;

rule "range done"
  CanFinishRange()
==>
begin
  assert writtenSinceProbe | memory[LineX] = snapshot "memory stale when the range is done";
  range := RangeDone;
  undefine operation;
  undefine snapshot;
  writtenSinceProbe := false;
end;

-- properties

invariant "single writer"
  forall a: Address do forall r: Requester do forall q: Requester do
    (r != q & (cache[r].state[a] = UC | cache[r].state[a] = UD)) -> cache[q].state[a] = I
  end end end;

invariant "every cached copy holds the latest value"
  forall a: Address do forall r: Requester do
    cache[r].state[a] != I -> cache[r].value[a] = latest[a]
  end end;

invariant "directory covers every holder"
  forall a: Address do forall r: Requester do
    cache[r].state[a] != I ->
      ((exists w: WayIndex do Live(w) & directory[w].tag = a & directory[w].presence[r] end)
       | SnoopPending(r, a) | WritebackDecided(r, a))
  end end;

invariant "directory covers every unique holder"
  forall a: Address do forall r: Requester do
    (cache[r].state[a] = UC | cache[r].state[a] = UD) ->
      ((exists w: WayIndex do Live(w) & !IsData(w) & directory[w].tag = a
          & directory[w].unique & directory[w].presence[r] end)
       | SnoopPending(r, a) | WritebackDecided(r, a))
  end end;

invariant "a line is in one way"
  !(Live(0) & Live(1) & directory[0].tag = directory[1].tag);

invariant "memory and LLC are current when quiet"
  (Quiet() & !isundefined(memory[LineX])) ->
    forall a: Address do
      (forall r: Requester do cache[r].state[a] != UD end) ->
        ((IsData(0) & directory[0].tag = a) ->
           (llcData = latest[a] & (directory[0].state = StateSC -> memory[a] = latest[a])))
        & (!(IsData(0) & directory[0].tag = a) -> memory[a] = latest[a])
    end;

-- a deadlock is a state with work in progress in which only new requests could move
invariant "no deadlock"
  (!Quiet() | RangeBusy()) -> Progress();

function CreditsOut(): 0..6;
var n: 0..6;
begin
  n := 0;
  for r: Requester do
    n := n + CreditOut(r);
  end;
  return n;
end;

-- every retried request has exactly one list entry or one credit, and the reserved count is the
-- number of credits granted and not yet taken back at the guard
invariant "one list entry or credit per retried request"
  CREDITS -> forall r: Requester do
    (Listed(r) ? 1 : 0) + CreditOut(r) = (Owed(r) ? 1 : 0)
  end;

invariant "reserved count equals credits out"
  CREDITS -> reserved = CreditsOut();

invariant "held entries and reservations fit the buffer"
  CREDITS -> HeldCount() + reserved <= HELD_ENTRIES;
