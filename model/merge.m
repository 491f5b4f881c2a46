-- The outstanding bound and the forced wait are scaled down from 8 and 16. The design needs eight
-- because the bank pipeline lies between decode and the decision, and here a request is counted
-- from its decision until the cycle after it leaves. Three is then the least bound at which one
-- bank's results reach the merge in every cycle. A request result leaves at most four cycles
-- after its arrival (two results ahead, two forced results), and the forced wait of five exceeds
-- that, as the ordering rules need.
const
  BANKS: 2;
  -- arrival registers: bank 0's result path, then the guard's RETRY path
  SOURCES: 2;
  OUTSTANDING: 3;
  DEPTH: OUTSTANDING;

  -- false gives release 1.0, whose forced SNOOPS_DONE and victim read never pass their own bank
  RELEASE_1_1: true;

  -- false leaves the bound checks out, so that release 1.0 reaches its liveness check
  CHECK_BOUNDS: true;

  -- set false one at a time to see each ordering check fail; without the second, the snoops of a
  -- grant go at its decision and are answered at once, so its SNOOPS_DONE can enter the merge in
  -- the next cycle
  WAIT_EXCEEDS_DRAIN: true;
  SNOOPS_AFTER_GRANT: true;

  FORCE_WAIT: WAIT_EXCEEDS_DRAIN ? 5 : 2;
  -- the wait counters count on past the force point, which only the bound checks read
  WAIT_LIMIT: FORCE_WAIT + 3;

type
  Bank: 0..BANKS-1;
  Source: 0..SOURCES-1;
  Wait: 0..WAIT_LIMIT;
  BankChoice: enum {BankIdle, BankResult, BankGrant, BankVictim};
  RetryChoice: enum {RetryNone, RetryBank0, RetryBank1};
  DoneChoice: enum {DoneNone, DoneOther, DoneTracked};
  GrantPhase: enum {GrantNone, GrantInFlight, GrantSnooping};

  -- grant: the followed grant with wait; older: decided before the victim read of its bank
  Result: record
    valid: boolean;
    bank: Bank;
    grant: boolean;
    older: boolean;
  end;

var
  -- bank 0's result register and the arrival registers
  bankResult: Result;
  arrival: array[Source] of Result;

  -- ordered result buffer
  fifo: array[0..DEPTH-1] of Result;
  count: 0..DEPTH;

  -- SNOOPS_DONE register, for tracker entries of bank 0
  doneValid: boolean;
  doneWait: Wait;
  doneTracked: boolean;

  -- CREDIT register
  creditValid: boolean;
  creditWait: Wait;

  -- victim read register and the writeback queue heads
  victimValid: boolean;
  victimBank: Bank;
  victimWait: Wait;
  queued: array[Bank] of boolean;
  turn: Bank;

  -- ghost: the one grant with wait that is followed to its SNOOPS_DONE
  phase: GrantPhase;

  -- environment: the guard sends a RETRY of bank 0 in every cycle that the bound allows
  flood: boolean;

function InFlight(): 0..2*OUTSTANDING;
var n: 0..2*OUTSTANDING;
begin
  n := count;
  if bankResult.valid then n := n + 1; end;
  for i: Source do
    if arrival[i].valid then n := n + 1; end;
  end;
  return n;
end;

function Arrivals(): 0..SOURCES;
var n: 0..SOURCES;
begin
  n := 0;
  for i: Source do
    if arrival[i].valid then n := n + 1; end;
  end;
  return n;
end;

function Pending(b: Bank): boolean;
begin
  return (exists i: Source do arrival[i].valid & arrival[i].bank = b end)
       | (exists s: 0..DEPTH-1 do s < count & fifo[s].bank = b end);
end;

function OlderWaiting(b: Bank): boolean;
begin
  return (bankResult.valid & bankResult.older & bankResult.bank = b)
       | (exists i: Source do arrival[i].valid & arrival[i].older & arrival[i].bank = b end)
       | (exists s: 0..DEPTH-1 do s < count & fifo[s].older & fifo[s].bank = b end);
end;

function GrantWaiting(): boolean;
begin
  return (bankResult.valid & bankResult.grant)
       | (exists i: Source do arrival[i].valid & arrival[i].grant end)
       | (exists s: 0..DEPTH-1 do s < count & fifo[s].grant end);
end;

function NewResults(bank0: BankChoice; retry: RetryChoice): 0..2;
var n: 0..2;
begin
  n := 0;
  if bank0 = BankResult | bank0 = BankGrant then n := n + 1; end;
  if retry != RetryNone then n := n + 1; end;
  return n;
end;

procedure Push(r: Result);
begin
  assert count < DEPTH "result buffer overflow";
  fifo[count] := r;
  fifo[count].valid := true;
  count := count + 1;
end;

procedure Pop();
begin
  for s := 0 to DEPTH - 2 do
    if s + 1 < count then
      fifo[s] := fifo[s + 1];
    end;
  end;
  undefine fifo[count - 1];
  count := count - 1;
end;

procedure Idle(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

procedure Decided(var r: Result; b: Bank; grant: boolean);
begin
  r.valid := true;
  r.bank := b;
  r.grant := grant;
  r.older := false;
end;

function Counted(w: Wait): Wait;
begin
  return w < WAIT_LIMIT ? w + 1 : w;
end;

-- arrivals are free, or flood from reset
ruleset startFlood: boolean do
startstate
begin
  Idle(bankResult);
  for b: Bank do
    queued[b] := false;
  end;
  for i: Source do
    Idle(arrival[i]);
  end;
  undefine fifo;
  count := 0;
  doneValid := false;
  undefine doneWait;
  undefine doneTracked;
  creditValid := false;
  undefine creditWait;
  victimValid := false;
  undefine victimBank;
  undefine victimWait;
  turn := 0;
  phase := GrantNone;
  flood := startFlood;
end;
end;

-- one clock edge with the decisions and offers of this cycle; bank 1 decides only victim reads,
-- and two arrivals of one cycle leave in either order
ruleset bank0: BankChoice; victim1: boolean; retry: RetryChoice; done: DoneChoice;
        credit: boolean; reverse: boolean do
  rule "clock"
    (!doneValid | done = DoneNone)
    & (!creditValid | !credit)
    & (done != DoneTracked | phase = GrantSnooping | (!SNOOPS_AFTER_GRANT & bank0 = BankGrant))
    & (bank0 != BankGrant | phase = GrantNone)
    & !(bank0 = BankVictim & queued[0]) & !(victim1 & queued[1])
    & (!reverse | Arrivals() > 1)
    & InFlight() + NewResults(bank0, retry) <= OUTSTANDING
    & (!flood | retry = RetryBank0 | InFlight() = OUTSTANDING)
  ==>
  var anyArrival: boolean;
      empty: boolean;
      doneForce: boolean;
      creditForce: boolean;
      victimForce: boolean;
      sendHead: boolean;
      bypass: boolean;
      sendDone: boolean;
      sendCredit: boolean;
      sendVictim: boolean;
      first: boolean;
      i: Source;
      pick: Bank;
      picked: boolean;
  begin
    anyArrival := Arrivals() > 0;
    empty := count = 0;

    -- output choice
    doneForce := doneValid & doneWait >= FORCE_WAIT & (RELEASE_1_1 | !Pending(0));
    creditForce := creditValid & creditWait >= FORCE_WAIT;
    victimForce := victimValid & victimWait >= FORCE_WAIT & (RELEASE_1_1 | !Pending(victimBank));
    sendHead := !empty & !doneForce & !creditForce & !victimForce;
    bypass := empty & anyArrival & !doneForce & !creditForce & !victimForce;
    sendDone := doneValid & (doneForce | (empty & !anyArrival & !creditForce & !victimForce));
    sendCredit := creditValid & !sendDone & (creditForce | (empty & !anyArrival & !victimForce));
    sendVictim := victimValid & !sendDone & !sendCredit & (victimForce | (empty & !anyArrival));

    -- ordering on tagres
    if sendVictim then
      assert !OlderWaiting(victimBank) "victim read ahead of an older result of its bank";
    end;
    if sendDone & doneTracked then
      assert !GrantWaiting() "SNOOPS_DONE ahead of its grant";
    end;

    -- result buffer
    if sendHead then
      Pop();
    end;
    first := true;
    for k: Source do
      i := reverse ? SOURCES - 1 - k : k;
      if arrival[i].valid then
        if bypass & first then
          first := false;
        else
          Push(arrival[i]);
        end;
      end;
    end;

    -- the followed grant is in its arrival register, so its snoops can go from the next cycle
    if phase = GrantInFlight & exists j: Source do arrival[j].valid & arrival[j].grant end then
      phase := GrantSnooping;
    end;

    -- bank 0's result moves to its arrival register, the guard's RETRY takes the other
    arrival[0] := bankResult;
    Idle(arrival[1]);
    if retry = RetryBank0 then
      Decided(arrival[1], 0, false);
    elsif retry = RetryBank1 then
      Decided(arrival[1], 1, false);
    end;

    -- bank 0's decision
    Idle(bankResult);
    switch bank0
    case BankResult:
      Decided(bankResult, 0, false);
    case BankGrant:
      Decided(bankResult, 0, true);
      phase := GrantInFlight;
    case BankVictim:
      queued[0] := true;
    endswitch;
    if victim1 then
      queued[1] := true;
    end;

    -- a new victim read is younger than every result of its bank still in the merge
    if bank0 = BankVictim & arrival[0].valid then
      arrival[0].older := true;
    end;
    for s := 0 to DEPTH - 1 do
      if s < count then
        if (fifo[s].bank = 0 & bank0 = BankVictim) | (fifo[s].bank = 1 & victim1) then
          fifo[s].older := true;
        end;
      end;
    end;

    -- SNOOPS_DONE register
    if sendDone then
      doneValid := false;
      if doneTracked then
        phase := GrantNone;
      end;
      undefine doneWait;
      undefine doneTracked;
    elsif doneValid then
      doneWait := Counted(doneWait);
    elsif done != DoneNone then
      doneValid := true;
      doneWait := 0;
      doneTracked := done = DoneTracked;
    end;

    -- CREDIT register
    if sendCredit then
      creditValid := false;
      undefine creditWait;
    elsif creditValid then
      creditWait := Counted(creditWait);
    elsif credit then
      creditValid := true;
      creditWait := 0;
    end;

    -- victim read register, banks in turn; a queue head stays until its victim read is sent
    if sendVictim then
      queued[victimBank] := false;
      turn := (victimBank + 1) % BANKS;
      victimValid := false;
      undefine victimBank;
      undefine victimWait;
    elsif victimValid then
      victimWait := Counted(victimWait);
    else
      picked := false;
      for k: Bank do
        pick := (turn + k) % BANKS;
        if !picked & queued[pick] & !(pick = 0 & bank0 = BankVictim) & !(pick = 1 & victim1) then
          picked := true;
          victimValid := true;
          victimBank := pick;
          victimWait := 0;
        end;
      end;
    end;
  end;
end;

-- A forced SNOOPS_DONE is sent in the cycle in which its wait reaches FORCE_WAIT, a CREDIT can
-- lose that cycle to it, and a victim read can lose two. These bounds hold on every path, whatever
-- the arrivals.
invariant "SNOOPS_DONE leaves within its bound"
  CHECK_BOUNDS -> (doneValid -> doneWait <= FORCE_WAIT);

invariant "CREDIT leaves within its bound"
  CHECK_BOUNDS -> (creditValid -> creditWait <= FORCE_WAIT + 1);

invariant "victim read leaves within its bound"
  CHECK_BOUNDS -> (victimValid -> victimWait <= FORCE_WAIT + 2);

-- Rumur's liveness property holds when from every reachable state some state that satisfies it
-- is reachable. There is no fairness constraint and one path is enough, so it shows that no
-- reachable state traps a waiting result, not that every run lets it leave. With free arrivals it
-- cannot fail, because the environment can always stop sending. In the flood mode it cannot stop
-- the RETRY results of bank 0, so a trap under continuous same-bank traffic is reachable if the
-- merge has one. A register is empty for at least one cycle after its result is sent, so an empty
-- register means that the result that waited in it has left.
liveness "waiting SNOOPS_DONE leaves"
  !doneValid;

liveness "waiting CREDIT leaves"
  !creditValid;

liveness "waiting victim reads leave"
  !victimValid & !(exists b: Bank do queued[b] end);
