-- Release and acquire messages

const
  LINES: 1;
  LANES: 1;
  ROB_DEPTH: 1;
  WRITES: 2;
  INSERTS: 1;
  MODULUS: 8;
  HALF: 4;
  MAX_ACK: 2;

type
  Line: 0..LINES-1;
  Lane: 0..LANES-1;
  Slot: 1..ROB_DEPTH;
  WriteIndex: 1..WRITES;
  InsertIndex: 1..INSERTS;
  Epoch: 0..1;
  Count: 0..MODULUS-1;
  Opcode: 0..3;

  WriteStatus: enum { InFlight, Landed, Noticed, Delivered };

  -- before_release is a ghost field
  Write: record
    valid: boolean;
    line: Line;
    status: WriteStatus;
    before_release: boolean;
  end;

  ReleaseState: enum { NoRelease, Held };

  EpochState: enum { Idle, Drain, Walk, Flush, Sweep, Init };

  Insert: record
    valid: boolean;
    line: Line;
    epoch: Epoch;
  end;

  LookupResult: enum { Pending, Hit, Miss };

  Lookup: record
    valid: boolean;
    line: Line;
    result: LookupResult;
    before_walk_end: boolean;
  end;

  Bits: array [Epoch] of array [Line] of boolean;

  FilterSide: record
    state: EpochState;
    current: Epoch;
    acquire_waiting: boolean;
    bits: Bits;
    all_hit: array [Epoch] of boolean;
    filter_enable: boolean;
    inserts: array [InsertIndex] of Insert;
    rob: array [Lane] of array [Slot] of Lookup;
    output: array [Lane] of Lookup;
    sweep_left: array [Line] of boolean;
  end;

  -- every field but valid is a ghost of the die B L2 copy
  Copy: record
    valid: boolean;
    miss_open: boolean;
    miss_released: boolean;
    miss_covered: boolean;
    must_invalidate: boolean;
    walked: boolean;
  end;

var
  -- die A release side
  issue_count: Count;
  ack_count: Count;
  release: ReleaseState;
  snapshot: Count;
  writes: array [WriteIndex] of Write;

  -- die B filter side
  filter: FilterSide;

  -- die B software and L2
  l2: array [Line] of Copy;
  release_outstanding: boolean;
  acquire_outstanding: boolean;
  walking: boolean;
  walk_end_outstanding: boolean;
  resets_allowed: boolean;
  error_seen: boolean;

-- Write list

function WriteCount(): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for w: WriteIndex do
    if writes[w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Remove a write and close the gap, so the list stays in issue order.
procedure RemoveWrite(index: WriteIndex);
begin
  for w: WriteIndex do
    if w >= index & w < WRITES then
      writes[w] := writes[w + 1];
    end;
  end;
  undefine writes[WRITES];
  writes[WRITES].valid := false;
end;

-- L2 copies

procedure DropCopy(l: Line);
begin
  undefine l2[l];
  l2[l].valid := false;
end;

procedure LoadCopy(l: Line);
begin
  l2[l].valid := true;
  l2[l].miss_open := false;
  l2[l].miss_released := false;
  l2[l].miss_covered := false;
  l2[l].must_invalidate := false;
  l2[l].walked := walking;
end;

-- Filter side helpers

function Retired(): Epoch;
begin
  return 1 - filter.current;
end;

procedure ClearLookup(var entry: Lookup);
begin
  undefine entry;
  entry.valid := false;
end;

function InsertsOf(e: Epoch): boolean;
begin
  return exists i: InsertIndex do
    filter.inserts[i].valid & filter.inserts[i].epoch = e
  endexists;
end;

function LookupsBeforeWalkEnd(): boolean;
begin
  return exists lane: Lane do
    (filter.output[lane].valid & filter.output[lane].before_walk_end)
    | (exists s: Slot do
         filter.rob[lane][s].valid & filter.rob[lane][s].before_walk_end
       endexists)
  endexists;
end;

function LanesOpen(): boolean;
begin
  return filter.state = Idle | filter.state = Walk
       | filter.state = Flush | filter.state = Sweep;
end;

-- Flip the epoch so that notices from now on go to the new one. The epochs
-- are renamed at once so that the current one stays 0. They behave alike, so
-- this halves the states.
procedure StartAcquire();
var swap: boolean;
begin
  for l: Line do
    swap := filter.bits[0][l];
    filter.bits[0][l] := filter.bits[1][l];
    filter.bits[1][l] := swap;
  end;
  swap := filter.all_hit[0];
  filter.all_hit[0] := filter.all_hit[1];
  filter.all_hit[1] := swap;
  for i: InsertIndex do
    if filter.inserts[i].valid then
      filter.inserts[i].epoch := 1 - filter.inserts[i].epoch;
    end;
  end;
  filter.state := Drain;
end;

procedure ErrorCompletion(before: FilterSide);
begin
  assert filter = before "unexpected command changed the filter side";
  error_seen := true;
end;

-- The L2 starts its walk when the ACQUIRE completes.
procedure TakeAcquireCompletion();
begin
  acquire_outstanding := false;
  walking := true;
  for l: Line do
    if l2[l].valid then
      l2[l].walked := false;
    end;
  end;
end;

-- Fence commands seen by the filter side
procedure Command(op: Opcode);
var before: FilterSide;
begin
  before := filter;
  switch op
  case 1:
    if (filter.state = Idle) & !filter.acquire_waiting then
      StartAcquire();
    elsif (filter.state = Sweep | filter.state = Init) & !filter.acquire_waiting then
      filter.acquire_waiting := true;
    else
      ErrorCompletion(before);
    end;
  case 2:
    if filter.state = Walk then
      filter.state := Flush;
      for lane: Lane do
        if filter.output[lane].valid then
          filter.output[lane].before_walk_end := true;
        end;
        for s: Slot do
          if filter.rob[lane][s].valid then
            filter.rob[lane][s].before_walk_end := true;
          end;
        end;
      end;
    else
      ErrorCompletion(before);
    end;
  else
    ErrorCompletion(before);
  end;
end;

procedure ResetFilter();
begin
  undefine filter;
  filter.state := Init;
  filter.current := 0;
  filter.acquire_waiting := false;
  for e: Epoch do
    for l: Line do
      filter.bits[e][l] := false;
    end;
    filter.all_hit[e] := true;
  end;
  filter.filter_enable := false;
  for i: InsertIndex do
    filter.inserts[i].valid := false;
  end;
  for lane: Lane do
    ClearLookup(filter.output[lane]);
    for s: Slot do
      ClearLookup(filter.rob[lane][s]);
    end;
  end;
  for l: Line do
    filter.sweep_left[l] := false;
  end;
end;

startstate "reset"
begin
  issue_count := 0;
  ack_count := 0;
  release := NoRelease;
  undefine snapshot;
  for w: WriteIndex do
    undefine writes[w];
    writes[w].valid := false;
  end;

  ResetFilter();

  for l: Line do
    DropCopy(l);
  end;
  release_outstanding := false;
  acquire_outstanding := false;
  walking := false;
  walk_end_outstanding := false;
  resets_allowed := true;
  error_seen := false;
end;

-- Die A writes and releases

ruleset l: Line do
rule "tap a write"
  WriteCount() < WRITES
==>
var n: WriteIndex;
begin
  n := WriteCount() + 1;
  writes[n].valid := true;
  writes[n].line := l;
  writes[n].status := InFlight;
  writes[n].before_release := false;
  issue_count := (issue_count + 1) % MODULUS;
end;
end;

rule "accept a release"
  !release_outstanding
==>
begin
  release := Held;
  snapshot := issue_count;
  release_outstanding := true;
  for w: WriteIndex do
    if writes[w].valid then
      writes[w].before_release := true;
    end;
  end;
  for l: Line do
    if l2[l].valid then
      l2[l].miss_released := l2[l].miss_released | l2[l].miss_open;
      l2[l].miss_open := false;
    end;
  end;
end;

rule "release completes"
  release = Held & (ack_count + MODULUS - snapshot) % MODULUS < HALF
==>
begin
  assert !(exists w: WriteIndex do writes[w].valid & writes[w].before_release endexists)
    "release completed with an earlier write unacknowledged";
  release := NoRelease;
  release_outstanding := false;
  undefine snapshot;
  for l: Line do
    if l2[l].valid then
      l2[l].miss_covered := l2[l].miss_covered | l2[l].miss_released;
      l2[l].miss_released := false;
    end;
  end;
end;

-- Reset die A only once every tapped write is acknowledged.
rule "reset the release side"
  resets_allowed & WriteCount() = 0
==>
begin
  issue_count := 0;
  ack_count := 0;
  release := NoRelease;
  undefine snapshot;
  release_outstanding := false;
end;

-- Link between the dies

ruleset w: WriteIndex do
rule "write lands on die B"
  writes[w].valid & writes[w].status = InFlight
==>
var l: Line;
begin
  l := writes[w].line;
  writes[w].status := Landed;
  if l2[l].valid then
    if writes[w].before_release then
      l2[l].miss_released := true;
    else
      l2[l].miss_open := true;
    end;
  end;
end;

rule "notice handshake"
  writes[w].valid & writes[w].status = Landed & filter.state != Init
  & exists i: InsertIndex do !filter.inserts[i].valid endexists
==>
var placed: boolean;
begin
  writes[w].status := Noticed;
  if filter.filter_enable then
    placed := false;
    for i: InsertIndex do
      if !placed & !filter.inserts[i].valid then
        filter.inserts[i].valid := true;
        filter.inserts[i].line := writes[w].line;
        filter.inserts[i].epoch := filter.current;
        placed := true;
      end;
    end;
  end;
end;

-- Acknowledge a remote write only after its notice handshake.
rule "die B acknowledges"
  writes[w].valid & writes[w].status = Noticed
==>
begin
  writes[w].status := Delivered;
end;
end;

-- Count acknowledgments in issue order.
ruleset k: 1..MAX_ACK do
rule "acknowledgment to die A"
  forall w: WriteIndex do
    w <= k -> (writes[w].valid & writes[w].status = Delivered)
  endforall
==>
begin
  for i: 1..MAX_ACK do
    if i <= k then
      RemoveWrite(1);
    end;
  end;

  -- Keep the ack count at zero by moving the other counts with it. Only
  -- their differences matter, modulo MODULUS.
  issue_count := (issue_count + MODULUS - k) % MODULUS;
  if release = Held then
    snapshot := (snapshot + MODULUS - k) % MODULUS;
  end;
end;
end;

-- Die B filter side

ruleset i: InsertIndex do
rule "insert writes its bank"
  filter.inserts[i].valid
==>
begin
  filter.bits[filter.inserts[i].epoch][filter.inserts[i].line] := true;
  undefine filter.inserts[i];
  filter.inserts[i].valid := false;
end;
end;

rule "drain ends"
  filter.state = Drain & !InsertsOf(Retired())
==>
begin
  filter.state := Walk;
  TakeAcquireCompletion();
end;

rule "flush ends"
  filter.state = Flush & !LookupsBeforeWalkEnd()
==>
begin
  for l: Line do
    assert !(l2[l].valid & l2[l].must_invalidate)
      "walk ended with a released line still stale in the L2";
  end;
  assert !LookupsBeforeWalkEnd() "WALK_END completed before an invalidation of an earlier lookup";
  filter.state := Sweep;
  walk_end_outstanding := false;
  for l: Line do
    filter.sweep_left[l] := true;
  end;
end;

-- The banks go on sweeping once started, whatever the state.
ruleset l: Line do
rule "sweep a word"
  filter.sweep_left[l]
==>
begin
  filter.bits[Retired()][l] := false;
  filter.sweep_left[l] := false;
end;
end;

rule "sweep ends"
  filter.state = Sweep & forall l: Line do !filter.sweep_left[l] endforall
==>
begin
  if filter.filter_enable then
    filter.all_hit[Retired()] := false;
  end;
  filter.state := Idle;
  if filter.acquire_waiting then
    filter.acquire_waiting := false;
    StartAcquire();
  end;
end;

rule "initial sweep ends"
  filter.state = Init
==>
begin
  for e: Epoch do
    for l: Line do
      filter.bits[e][l] := false;
    end;
  end;
  filter.state := Idle;
  if filter.acquire_waiting then
    filter.acquire_waiting := false;
    StartAcquire();
  end;
end;

-- Lookup lanes

ruleset lane: Lane; l: Line do
rule "lookup handshake"
  LanesOpen() & l2[l].valid & !filter.rob[lane][ROB_DEPTH].valid
  & (walking -> !l2[l].walked)
==>
var placed: boolean;
begin
  placed := false;
  for s: Slot do
    if !placed & !filter.rob[lane][s].valid then
      filter.rob[lane][s].valid := true;
      filter.rob[lane][s].line := l;
      filter.rob[lane][s].result := Pending;
      filter.rob[lane][s].before_walk_end := false;
      placed := true;
    end;
  end;
  if walking then
    l2[l].walked := true;
  end;
end;
end;

ruleset lane: Lane; s: Slot do
rule "bank read"
  filter.rob[lane][s].valid & filter.rob[lane][s].result = Pending
==>
var e: Epoch;
begin
  e := Retired();
  if filter.all_hit[e] | filter.bits[e][filter.rob[lane][s].line] then
    filter.rob[lane][s].result := Hit;
  else
    filter.rob[lane][s].result := Miss;
  end;
end;
end;

ruleset lane: Lane do
rule "retire the head"
  filter.rob[lane][1].valid & filter.rob[lane][1].result != Pending
  & (filter.rob[lane][1].result = Hit -> !filter.output[lane].valid)
==>
begin
  if filter.rob[lane][1].result = Hit then
    filter.output[lane] := filter.rob[lane][1];
  end;
  for s: Slot do
    if s < ROB_DEPTH then
      filter.rob[lane][s] := filter.rob[lane][s + 1];
    end;
  end;
  ClearLookup(filter.rob[lane][ROB_DEPTH]);
end;

rule "invalidation handshake"
  filter.output[lane].valid
==>
begin
  if l2[filter.output[lane].line].valid then
    DropCopy(filter.output[lane].line);
  end;
  ClearLookup(filter.output[lane]);
end;
end;

-- Die B software, L2 and register file

rule "issue ACQUIRE"
  !acquire_outstanding & !walking & !walk_end_outstanding
==>
begin
  acquire_outstanding := true;
  for l: Line do
    if l2[l].valid then
      l2[l].must_invalidate := l2[l].miss_covered;
    end;
  end;
  Command(1);
end;

rule "issue WALK_END"
  walking & forall l: Line do l2[l].valid -> l2[l].walked endforall
==>
begin
  walking := false;
  walk_end_outstanding := true;
  Command(2);
end;

ruleset op: Opcode do
rule "unexpected command"
  (op = 3
     | (op = 1 & (filter.acquire_waiting | filter.state = Drain
                  | filter.state = Walk | filter.state = Flush))
     | (op = 2 & filter.state != Walk))
==>
begin
  error_seen := false;
  Command(op);
  assert error_seen "unexpected command not answered with an error";
  error_seen := false;
end;
end;

ruleset l: Line do
rule "L2 fills a line"
  !l2[l].valid
==>
begin
  LoadCopy(l);
end;

rule "L2 evicts a line"
  l2[l].valid
==>
begin
  DropCopy(l);
end;
end;

-- Bits set under the old seed are not where a new lookup looks, so a seed
-- write is modelled as losing every bit set so far.
rule "write the hash seed"
  true
==>
begin
  for e: Epoch do
    for l: Line do
      filter.bits[e][l] := false;
    end;
    filter.all_hit[e] := true;
  end;
end;

-- Reset leaves FILTER_EN low, which holds both all-hit flags set.
rule "set FILTER_EN"
  !filter.filter_enable
==>
begin
  filter.filter_enable := true;
end;

-- A reset of die B drops the acquire in progress, which software issues again.
rule "reset the filter side"
  resets_allowed
==>
begin
  ResetFilter();
  acquire_outstanding := false;
  walking := false;
  walk_end_outstanding := false;
  for l: Line do
    if l2[l].valid then
      l2[l].must_invalidate := false;
      l2[l].walked := false;
    end;
  end;
end;

rule "stop resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

liveness "every release, acquire and walk completes"
  !release_outstanding & !acquire_outstanding & !walking & !walk_end_outstanding;
