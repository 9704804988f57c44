-- Counting table pipeline

const
  SCOPES: 2;
  SLOTS: 2;
  POINTERS: 4;
  MODULUS: 64;
  HALF: 32;
  UNKNOWN: 64;
  MAX_OUTSTANDING: 2;
  OTHER_TAPS: 1;
  MAX_ACK: 1;
  IDLE_PERIOD: 3;
  LATE_LIMIT: 7;
  CHECK_BOUND: 7;
  DONE_BOUND: 13;

type
  Count: 0..MODULUS-1;
  Field: 0..UNKNOWN;
  Scope: 0..SCOPES-1;
  ScopeInput: 0..SCOPES;
  SlotIndex: 0..SLOTS-1;
  SlotRef: 0..SLOTS;
  Pointer: 0..POINTERS-1;
  Amount: 0..MAX_ACK;
  Word: array [Scope] of Field;
  SlotMask: array [SlotIndex] of boolean;

  Update: record
    valid: boolean;
    scope: Scope;
    amount: Amount;
    base: Word;
  end;

  Table: record
    memory: Word;
    written: boolean;
    port: Update;
    stage: Update;
  end;

  -- every field is a ghost that travels with one release
  Ghost: record
    expected: Count;
    pending: 0..MAX_OUTSTANDING;
    watched: boolean;
  end;

  Command: record
    valid: boolean;
    scope: Scope;
    ghost: Ghost;
  end;

  -- snapshot is the slot's hold queue word
  Slot: record
    used: boolean;
    waiting: boolean;
    held: boolean;
    done: boolean;
    scope: Scope;
    late_taps: 0..LATE_LIMIT;
    snapshot: Count;
    ghost: Ghost;
  end;

  IssueRead: record
    valid: boolean;
    slot: SlotIndex;
    count: Field;
  end;

  SnapshotWrite: record
    valid: boolean;
    slot: SlotIndex;
    snapshot: Count;
  end;

  -- The compare result is worked out at the read and carried through both
  -- stages, because the values read cannot change after the read edge.
  -- stale is a ghost, set when the release leaves its slot during the check.
  Check: record
    valid: boolean;
    slot: SlotIndex;
    pass: boolean;
    stale: boolean;
  end;

  -- slot stays meaningful while valid is low, as the last pick
  Pick: record
    valid: boolean;
    slot: SlotIndex;
  end;

  ReleaseSide: record
    slots: array [SlotIndex] of Slot;
    order: array [SlotIndex] of SlotIndex;
    push_pointer: Pointer;
    issue_pointer: Pointer;
    snap_pointer: Pointer;
    check_pointer: Pointer;
    issue_slot: SlotIndex;
    issue_read: IssueRead;
    snap: SnapshotWrite;
    scan: Pick;
    prefer_scan: boolean;
    new_slot: SlotIndex;
    check_data: Check;
    compare: Check;
    done: Pick;
  end;

  Front: record
    command: Command;
    cmd_ready: boolean;
    outstanding: 0..SLOTS;
    output_valid: boolean;
  end;

var
  issue: Table;
  ack: Table;
  front: Front;
  release: ReleaseSide;

  tap_run: 0..IDLE_PERIOD-1;
  ack_run: 0..IDLE_PERIOD-1;

  issued: array [Scope] of Count;
  acked: array [Scope] of Count;

  -- One release, picked at acceptance, is timed against both bounds.
  watching: boolean;
  watch_wait: 0..DONE_BOUND;
  watch_age: 0..CHECK_BOUND;

-- Modular helpers

function Outstanding(s: Scope): Count;
begin
  return (issued[s] + MODULUS - acked[s]) % MODULUS;
end;

function Minus(value: Field; shift: Count): Field;
begin
  if value = UNKNOWN then
    return UNKNOWN;
  end;
  return (value + MODULUS - shift) % MODULUS;
end;

function Plus(value: Field; amount: Amount): Field;
begin
  assert value != UNKNOWN "counter field updated before it was written";
  return (value + amount) % MODULUS;
end;

function Reached(ack_count: Field; snapshot: Count): boolean;
begin
  assert ack_count != UNKNOWN "ack field read before it was written";
  return (ack_count + MODULUS - snapshot) % MODULUS < HALF;
end;

-- Table read port

function ZeroWord(): Word;
var w: Word;
begin
  for s: Scope do
    w[s] := 0;
  end;
  return w;
end;

-- Use the word being written at this edge, because the macro's
-- read-during-write output is undefined.
function ReadWord(t: Table; write_now: boolean; written_word: Word): Word;
begin
  if write_now then
    return written_word;
  elsif t.written then
    return t.memory;
  else
    return ZeroWord();
  end;
end;

function WriteWord(t: Table): Word;
var w: Word;
begin
  w := t.stage.base;
  w[t.stage.scope] := Plus(w[t.stage.scope], t.stage.amount);
  return w;
end;

-- Store the written word under the field mask, or whole on the first write.
procedure WriteTable(var t: Table; w: Word);
begin
  if t.written then
    t.memory[t.stage.scope] := w[t.stage.scope];
  else
    t.memory := w;
  end;
  t.written := true;
end;

-- Round-robin pick

-- Take the first request after last, wrapping round to last itself. With no
-- request the pick tree gives the highest slot.
function PickNext(request: SlotMask; last: SlotIndex): SlotRef;
var s: SlotIndex;
begin
  for k: 1..SLOTS do
    s := (last + k) % SLOTS;
    if request[s] then
      return s;
    end;
  end;
  return SLOTS;
end;

procedure LoadPick(var p: Pick; pick: SlotRef);
begin
  if pick = SLOTS then
    p.valid := false;
    p.slot := SLOTS - 1;
  else
    p.valid := true;
    p.slot := pick;
  end;
end;

-- Release records

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.used := false;
  s.waiting := false;
  s.held := false;
  s.done := false;
end;

procedure ClearCheck(var c: Check);
begin
  undefine c;
  c.valid := false;
end;

procedure CountAck(var g: Ghost; amount: Amount);
begin
  if g.pending > amount then
    g.pending := g.pending - amount;
  else
    g.pending := 0;
  end;
end;

procedure CountWait(g: Ghost; cpl_ready: boolean);
begin
  if g.watched & g.pending = 0 & cpl_ready then
    assert watch_wait < DONE_BOUND "acknowledged release not completed within the bound";
    watch_wait := watch_wait + 1;
  end;
end;

procedure EndWatch(g: Ghost);
begin
  if g.watched then
    watching := false;
    undefine watch_wait;
    undefine watch_age;
  end;
end;

procedure ShiftGhost(var g: Ghost; shift: Count);
begin
  if !isundefined(g.expected) then
    g.expected := Minus(g.expected, shift);
  end;
end;

procedure ShiftUpdate(var u: Update; s: Scope; shift: Count);
begin
  if u.valid then
    u.base[s] := Minus(u.base[s], shift);
  end;
end;

-- Move every count of a scope so that its ack count is zero. The pipeline
-- only adds and compares modulo MODULUS, so states that differ by such a
-- shift behave alike. Words that read as zero break the symmetry, so the
-- shift waits until both words have been written.
procedure Normalize();
var shift: Count;
begin
  if issue.written & ack.written then
    for s: Scope do
      shift := acked[s];
      if shift != 0 then
        issue.memory[s] := Minus(issue.memory[s], shift);
        ack.memory[s] := Minus(ack.memory[s], shift);
        ShiftUpdate(issue.stage, s, shift);
        ShiftUpdate(ack.stage, s, shift);
        if front.command.valid & front.command.scope = s then
          ShiftGhost(front.command.ghost, shift);
        end;
        for e: SlotIndex do
          if release.slots[e].used & release.slots[e].scope = s then
            ShiftGhost(release.slots[e].ghost, shift);
            if !isundefined(release.slots[e].snapshot) then
              release.slots[e].snapshot := Minus(release.slots[e].snapshot, shift);
            end;
          end;
        end;
        if release.issue_read.valid & release.slots[release.issue_read.slot].scope = s then
          release.issue_read.count := Minus(release.issue_read.count, shift);
        end;
        if release.snap.valid & release.slots[release.snap.slot].scope = s then
          release.snap.snapshot := Minus(release.snap.snapshot, shift);
        end;
        issued[s] := Minus(issued[s], shift);
        acked[s] := 0;
      end;
    end;
  end;
end;

-- Only the differences between the order pointers matter, so they are
-- turned round with the order table until the check pointer is zero.
procedure NormalizePointers();
var
  shift: Pointer;
  order: array [SlotIndex] of SlotIndex;
begin
  shift := release.check_pointer;
  if shift != 0 then
    order := release.order;
    for e: SlotIndex do
      if isundefined(order[(e + shift) % SLOTS]) then
        undefine release.order[e];
      else
        release.order[e] := order[(e + shift) % SLOTS];
      end;
    end;
    release.push_pointer := (release.push_pointer + POINTERS - shift) % POINTERS;
    release.issue_pointer := (release.issue_pointer + POINTERS - shift) % POINTERS;
    release.snap_pointer := (release.snap_pointer + POINTERS - shift) % POINTERS;
    release.check_pointer := 0;
  end;
end;

-- Early lookup of the order table, undefined while the entry is not in use
procedure LookAhead(var slot: SlotIndex; order: array [SlotIndex] of SlotIndex; pointer: Pointer);
begin
  if isundefined(order[pointer % SLOTS]) then
    undefine slot;
  else
    slot := order[pointer % SLOTS];
  end;
end;

-- Check that a completion belongs to an outstanding release.
procedure CheckCompletion(s: Slot);
begin
  assert s.used "release completed twice";
  assert s.ghost.pending = 0 "release completed with a write unacknowledged";
end;

startstate "reset"
begin
  undefine issue;
  undefine ack;
  for s: Scope do
    issue.memory[s] := UNKNOWN;
    ack.memory[s] := UNKNOWN;
    issued[s] := 0;
    acked[s] := 0;
  end;
  issue.written := false;
  ack.written := false;
  issue.port.valid := false;
  issue.stage.valid := false;
  ack.port.valid := false;
  ack.stage.valid := false;

  undefine front;
  front.command.valid := false;
  front.cmd_ready := true;
  front.outstanding := 0;
  front.output_valid := false;

  undefine release;
  for e: SlotIndex do
    ClearSlot(release.slots[e]);
  end;
  release.push_pointer := 0;
  release.issue_pointer := 0;
  release.snap_pointer := 0;
  release.check_pointer := 0;
  release.issue_read.valid := false;
  release.snap.valid := false;
  release.scan.valid := false;
  release.scan.slot := SLOTS - 1;
  release.prefer_scan := false;
  ClearCheck(release.check_data);
  ClearCheck(release.compare);
  release.done.valid := false;
  release.done.slot := SLOTS - 1;

  tap_run := 0;
  ack_run := 0;

  watching := false;
  undefine watch_wait;
  undefine watch_age;
end;

ruleset tap: ScopeInput; ack_in: ScopeInput; amount: Amount;
        command: ScopeInput; cpl_ready: boolean; watch: boolean do
rule "clock edge"
  (tap != SCOPES -> (tap_run < IDLE_PERIOD - 1 & Outstanding(tap) < MAX_OUTSTANDING))
  & (tap != SCOPES & tap != 0 -> Outstanding(tap) < OTHER_TAPS)
  & (ack_in = SCOPES -> amount = 0)
  & (ack_in != SCOPES -> (ack_run < IDLE_PERIOD - 1 & amount <= Outstanding(ack_in) & ack_in = 0))
  & (command != SCOPES -> (front.cmd_ready & command = 0))
  & (watch -> (command != SCOPES & !watching))
==>
var
  old: ReleaseSide;
  issue_write: boolean;
  ack_write: boolean;
  issue_word: Word;
  ack_word: Word;
  issue_stage: Update;
  ack_stage: Update;
  read_word: Word;

  release_valid: boolean;
  free_slot: SlotRef;
  issue_go: boolean;
  issue_pointer_next: Pointer;
  request: SlotMask;
  scan_next: SlotRef;
  done_next: SlotRef;
  new_ready: boolean;
  pick_scan: boolean;
  check_go: boolean;
  check_from_scan: boolean;
  check_from_new: boolean;
  check_slot: SlotIndex;
  check_pointer_next: Pointer;
  passed: boolean;
  failed: boolean;
  output_free: boolean;
  done_granted: boolean;
  passed_granted: boolean;
  handshake: boolean;
  accept: boolean;
  full_next: boolean;

  used_set: SlotMask;
  used_clear: SlotMask;
  waiting_clear: SlotMask;
  held_set: SlotMask;
  held_clear: SlotMask;
  done_set: SlotMask;
  done_clear: SlotMask;
begin
  old := release;

  -- prepare the table writes
  issue_write := issue.stage.valid;
  ack_write := ack.stage.valid;
  undefine issue_word;
  undefine ack_word;
  if issue_write then
    issue_word := WriteWord(issue);
  end;
  if ack_write then
    ack_word := WriteWord(ack);
  end;

  -- start with no slot flag changes
  for e: SlotIndex do
    used_set[e] := false;
    used_clear[e] := false;
    waiting_clear[e] := false;
    held_set[e] := false;
    held_clear[e] := false;
    done_set[e] := false;
    done_clear[e] := false;
  end;

  -- allocate the lowest free slot
  release_valid := front.command.valid;
  free_slot := SLOTS;
  for e: SlotIndex do
    if free_slot = SLOTS & !old.slots[e].used then
      free_slot := e;
    end;
  end;
  if release_valid then
    assert free_slot != SLOTS "release accepted with no free slot";
    used_set[free_slot] := true;
  end;

  -- read the issue table in a cycle that the tap leaves free
  issue_go := old.issue_pointer != old.push_pointer & !issue.port.valid;
  issue_pointer_next := old.issue_pointer;
  if issue_go then
    assert old.issue_slot = old.order[old.issue_pointer % SLOTS] "issue read out of acceptance order";
    issue_pointer_next := (old.issue_pointer + 1) % POINTERS;
    waiting_clear[old.issue_slot] := true;
  end;

  -- pick the next held slot for the scanner
  for e: SlotIndex do
    request[e] := old.slots[e].held & !(old.scan.valid & old.scan.slot = e);
  end;
  scan_next := PickNext(request, old.scan.slot);

  -- share free ack-table cycles, in turn when both wait
  new_ready := old.check_pointer != old.snap_pointer;
  pick_scan := old.scan.valid & (!new_ready | old.prefer_scan);
  check_go := !ack.port.valid & (new_ready | old.scan.valid);
  check_from_scan := check_go & pick_scan;
  check_from_new := check_go & !pick_scan;
  undefine check_slot;
  if check_from_scan then
    check_slot := old.scan.slot;
    held_clear[check_slot] := true;
  elsif check_from_new then
    assert old.new_slot = old.order[old.check_pointer % SLOTS] "first check out of acceptance order";
    check_slot := old.new_slot;
  end;
  check_pointer_next := old.check_pointer;
  if check_from_new then
    check_pointer_next := (old.check_pointer + 1) % POINTERS;
  end;

  -- compare and complete
  passed := old.compare.valid & old.compare.pass;
  failed := old.compare.valid & !old.compare.pass;
  output_free := !front.output_valid | cpl_ready;
  done_granted := output_free & old.done.valid;
  passed_granted := output_free & !old.done.valid & passed;
  handshake := front.output_valid & cpl_ready;

  if done_granted then
    CheckCompletion(old.slots[old.done.slot]);
    used_clear[old.done.slot] := true;
    done_clear[old.done.slot] := true;
  end;
  if passed_granted then
    CheckCompletion(old.slots[old.compare.slot]);
    assert !old.compare.stale "release completed without a check of its own";
    used_clear[old.compare.slot] := true;
  end;
  if passed & !passed_granted then
    assert !old.compare.stale "release marked done without a check of its own";
    done_set[old.compare.slot] := true;
  end;
  if failed then
    held_set[old.compare.slot] := true;
  end;

  -- pick the next done slot as if the current one were taken
  for e: SlotIndex do
    request[e] := old.slots[e].done & !(old.done.valid & old.done.slot = e);
  end;
  done_next := PickNext(request, old.done.slot);

  -- update the slot flags, with a clear winning over a set
  for e: SlotIndex do
    release.slots[e].used := (old.slots[e].used | used_set[e]) & !used_clear[e];
    release.slots[e].waiting := (old.slots[e].waiting | used_set[e]) & !waiting_clear[e];
    release.slots[e].held := (old.slots[e].held | held_set[e]) & !held_clear[e];
    release.slots[e].done := (old.slots[e].done | done_set[e]) & !done_clear[e];
  end;

  -- end the watch and drop the snapshot of a done slot
  if done_granted then
    EndWatch(old.slots[old.done.slot].ghost);
  end;
  if passed_granted then
    EndWatch(old.slots[old.compare.slot].ghost);
  end;
  if passed & !passed_granted then
    undefine release.slots[old.compare.slot].snapshot;
  end;

  -- move the check on, marking it when its release leaves the slot
  release.compare := old.check_data;
  if old.check_data.valid then
    if used_set[old.check_data.slot] | used_clear[old.check_data.slot] then
      release.compare.stale := true;
    end;
  end;

  -- read the ack table
  undefine ack_stage;
  ack_stage.valid := false;
  ClearCheck(release.check_data);
  if ack.port.valid then
    ack_stage := ack.port;
    ack_stage.base := ReadWord(ack, ack_write, ack_word);
  elsif check_go then
    assert !(old.snap.valid & old.snap.slot = check_slot) "hold queue read in its write cycle";
    release.check_data.valid := true;
    release.check_data.slot := check_slot;
    release.check_data.stale := used_set[check_slot] | used_clear[check_slot];

    -- The word of a done or free slot still holds a snapshot that the ack
    -- count has reached, so its check passes.
    if old.slots[check_slot].done | !old.slots[check_slot].used then
      release.check_data.pass := true;
    else
      assert !isundefined(old.slots[check_slot].snapshot) "hold queue read before its snapshot was written";
      read_word := ReadWord(ack, ack_write, ack_word);
      release.check_data.pass := Reached(read_word[old.slots[check_slot].scope], old.slots[check_slot].snapshot);
      if release.check_data.pass then
        assert old.slots[check_slot].ghost.pending = 0 "check passed with a write unacknowledged";
      end;
    end;
  end;
  if check_go then
    release.prefer_scan := !pick_scan;
  end;

  -- write the snapshot into the hold queue
  if old.snap.valid then
    release.slots[old.snap.slot].snapshot := old.snap.snapshot;
    assert old.snap.snapshot = old.slots[old.snap.slot].ghost.expected
      "snapshot differs from the taps before the release";
    undefine release.slots[old.snap.slot].ghost.expected;
    release.snap_pointer := (old.snap_pointer + 1) % POINTERS;
  end;

  -- remove the taps counted after acceptance
  undefine release.snap;
  release.snap.valid := false;
  if old.issue_read.valid then
    release.snap.valid := true;
    release.snap.slot := old.issue_read.slot;
    release.snap.snapshot := (old.issue_read.count + MODULUS - old.slots[old.issue_read.slot].late_taps) % MODULUS;
    undefine release.slots[old.issue_read.slot].late_taps;
  end;

  -- read the issue table
  undefine issue_stage;
  issue_stage.valid := false;
  undefine release.issue_read;
  release.issue_read.valid := false;
  if issue.port.valid then
    issue_stage := issue.port;
    issue_stage.base := ReadWord(issue, issue_write, issue_word);
  elsif issue_go then
    read_word := ReadWord(issue, issue_write, issue_word);
    assert read_word[old.slots[old.issue_slot].scope] != UNKNOWN "issue field read before it was written";
    release.issue_read.valid := true;
    release.issue_read.slot := old.issue_slot;
    release.issue_read.count := read_word[old.slots[old.issue_slot].scope];
  end;
  release.issue_pointer := issue_pointer_next;

  -- count taps of each waiting release
  for e: SlotIndex do
    if old.slots[e].waiting & issue.port.valid & issue.port.scope = old.slots[e].scope then
      assert old.slots[e].late_taps < LATE_LIMIT "late-tap counter overflow";
      release.slots[e].late_taps := old.slots[e].late_taps + 1;
    end;
  end;

  -- take the next check
  if check_from_new then
    undefine release.order[old.check_pointer % SLOTS];
  end;
  release.check_pointer := check_pointer_next;
  if !old.scan.valid | check_from_scan then
    LoadPick(release.scan, scan_next);
  end;

  -- load the completion register
  if !old.done.valid | done_granted then
    LoadPick(release.done, done_next);
  end;
  front.output_valid := done_granted | passed_granted | (front.output_valid & !cpl_ready);

  -- free the completed slots
  for e: SlotIndex do
    if !release.slots[e].used & !release.slots[e].waiting
       & !release.slots[e].held & !release.slots[e].done then
      ClearSlot(release.slots[e]);
    end;
  end;

  -- allocate the slot of the release in the command register
  if release_valid then
    release.slots[free_slot].scope := front.command.scope;
    release.slots[free_slot].late_taps := 0;
    undefine release.slots[free_slot].snapshot;
    release.slots[free_slot].ghost := front.command.ghost;
    release.order[old.push_pointer % SLOTS] := free_slot;
    release.push_pointer := (old.push_pointer + 1) % POINTERS;
  end;

  -- look up the next slots one cycle early
  if release_valid & old.push_pointer % SLOTS = issue_pointer_next % SLOTS then
    release.issue_slot := free_slot;
  else
    LookAhead(release.issue_slot, old.order, issue_pointer_next);
  end;
  LookAhead(release.new_slot, old.order, check_pointer_next);
  if release.issue_pointer = release.push_pointer then
    undefine release.issue_slot;
  end;
  if release.check_pointer = release.push_pointer then
    undefine release.new_slot;
  end;

  -- write the tables
  if issue_write then
    WriteTable(issue, issue_word);
  end;
  if ack_write then
    WriteTable(ack, ack_word);
  end;
  issue.stage := issue_stage;
  ack.stage := ack_stage;

  -- capture the tap and ack ports
  undefine issue.port;
  issue.port.valid := false;
  if tap != SCOPES then
    issue.port.valid := true;
    issue.port.scope := tap;
    issue.port.amount := 1;
    issued[tap] := (issued[tap] + 1) % MODULUS;
    tap_run := tap_run + 1;
  else
    tap_run := 0;
  end;

  undefine ack.port;
  ack.port.valid := false;
  if ack_in != SCOPES then
    ack.port.valid := true;
    ack.port.scope := ack_in;
    ack.port.amount := amount;
    acked[ack_in] := (acked[ack_in] + amount) % MODULUS;
    ack_run := ack_run + 1;
    if front.command.valid & front.command.scope = ack_in then
      CountAck(front.command.ghost, amount);
    end;
    for e: SlotIndex do
      if release.slots[e].used & release.slots[e].scope = ack_in then
        CountAck(release.slots[e].ghost, amount);
      end;
    end;
  else
    ack_run := 0;
  end;

  -- accept a release into the command register
  accept := command != SCOPES;
  undefine front.command;
  front.command.valid := false;
  if accept then
    front.command.valid := true;
    front.command.scope := command;
    front.command.ghost.expected := issued[command];
    front.command.ghost.pending := Outstanding(command);
    front.command.ghost.watched := watch;
    if watch then
      watching := true;
      watch_wait := 0;
    end;
  end;

  -- count outstanding releases up to their completion handshake
  full_next := (front.outstanding = SLOTS & !handshake)
             | (front.outstanding = SLOTS - 1 & accept & !handshake);
  if accept & !handshake then
    front.outstanding := front.outstanding + 1;
  elsif handshake & !accept then
    front.outstanding := front.outstanding - 1;
  end;
  front.cmd_ready := !full_next;

  -- time the watched release
  for e: SlotIndex do
    if release.slots[e].held & release.slots[e].ghost.watched then
      if !old.slots[e].held | (check_from_scan & old.scan.slot = e) then
        watch_age := 0;
      end;
      assert watch_age < CHECK_BOUND "held release not checked within the bound";
      watch_age := watch_age + 1;
    elsif release.slots[e].used & release.slots[e].ghost.watched then
      undefine watch_age;
    end;
  end;
  if front.command.valid then
    CountWait(front.command.ghost, cpl_ready);
  end;
  for e: SlotIndex do
    if release.slots[e].used then
      CountWait(release.slots[e].ghost, cpl_ready);
    end;
  end;

  Normalize();
  NormalizePointers();
end;
end;
