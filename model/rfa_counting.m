-- Counting table pipeline

const
  SCOPES: 2;
  HOLD: 2;
  MODULUS: 64;
  HALF: 32;
  UNKNOWN: 64;
  MAX_OUTSTANDING: 2;
  MAX_ACK: 1;
  IDLE_PERIOD: 3;
  CHECK_BOUND: 20;
  DONE_BOUND: 24;

type
  Count: 0..MODULUS-1;
  Field: 0..UNKNOWN;
  Scope: 0..SCOPES-1;
  ScopeInput: 0..SCOPES;
  EntryIndex: 0..HOLD-1;
  EntryRef: 0..HOLD;
  Amount: 0..MAX_ACK;
  Word: array [Scope] of Field;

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

  -- expected, pending and watched are ghost fields
  Release: record
    valid: boolean;
    scope: Scope;
    entry: EntryRef;
    correction: 0..IDLE_PERIOD-1;
    snapshot: Count;
    expected: Count;
    pending: 0..MAX_OUTSTANDING;
    watched: boolean;
  end;

  EntryState: enum { Free, Reserved, Held };

  HoldEntry: record
    state: EntryState;
    done: boolean;
    release: Release;
  end;

  HoldArray: array [EntryIndex] of HoldEntry;

var
  issue: Table;
  ack: Table;

  accepted: Release;
  snapped: Release;
  checked: Release;
  checked_pass: boolean;

  hold: HoldArray;

  scan_valid: boolean;
  scan_entry: EntryIndex;
  scan_scope: Scope;
  scan_snapshot: Count;
  scan_checked: boolean;
  scan_checked_entry: EntryIndex;
  scan_pass: boolean;
  scan_next: EntryIndex;
  done_next: EntryIndex;
  turn_scanner: boolean;

  cpl_valid: boolean;
  cmd_ready: boolean;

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

-- Release records

procedure ClearRelease(var r: Release);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearEntry(var h: HoldEntry);
begin
  undefine h;
  h.state := Free;
  h.release.valid := false;
end;

procedure CountAck(var r: Release; s: Scope; amount: Amount);
begin
  if r.valid & r.scope = s then
    if r.pending > amount then
      r.pending := r.pending - amount;
    else
      r.pending := 0;
    end;
  end;
end;

procedure CountWait(r: Release; cpl_ready: boolean);
begin
  if r.valid & r.watched & r.pending = 0 & cpl_ready then
    assert watch_wait < DONE_BOUND "acknowledged release not completed within the bound";
    watch_wait := watch_wait + 1;
  end;
end;

procedure EndWatch(r: Release);
begin
  if r.watched then
    watching := false;
    undefine watch_wait;
    undefine watch_age;
  end;
end;

procedure ShiftRelease(var r: Release; s: Scope; shift: Count);
begin
  if r.valid & r.scope = s then
    if !isundefined(r.expected) then
      r.expected := Minus(r.expected, shift);
    end;
    if !isundefined(r.snapshot) then
      r.snapshot := Minus(r.snapshot, shift);
    end;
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
        ShiftRelease(accepted, s, shift);
        ShiftRelease(snapped, s, shift);
        ShiftRelease(checked, s, shift);
        for e: EntryIndex do
          ShiftRelease(hold[e].release, s, shift);
        end;
        if scan_valid & scan_scope = s then
          scan_snapshot := Minus(scan_snapshot, shift);
        end;
        issued[s] := Minus(issued[s], shift);
        acked[s] := 0;
      end;
    end;
  end;
end;

-- Completion register

procedure CompleteEntry(e: EntryIndex);
begin
  assert hold[e].release.pending = 0 "release completed with a write unacknowledged";
  cpl_valid := true;
  EndWatch(hold[e].release);
  ClearEntry(hold[e]);
  if scan_valid & scan_entry = e then
    undefine scan_entry;
    undefine scan_scope;
    undefine scan_snapshot;
    scan_valid := false;
  end;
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

  ClearRelease(accepted);
  ClearRelease(snapped);
  ClearRelease(checked);
  undefine checked_pass;
  for e: EntryIndex do
    ClearEntry(hold[e]);
  end;

  scan_valid := false;
  undefine scan_entry;
  undefine scan_scope;
  undefine scan_snapshot;
  scan_checked := false;
  undefine scan_checked_entry;
  undefine scan_pass;
  scan_next := 0;
  done_next := 0;
  turn_scanner := false;

  cpl_valid := false;
  cmd_ready := true;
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
  & (ack_in = SCOPES -> amount = 0)
  & (ack_in != SCOPES -> (ack_run < IDLE_PERIOD - 1 & amount <= Outstanding(ack_in) & ack_in = 0))
  & (command != SCOPES -> (cmd_ready & command = 0))
  & (watch -> (command != SCOPES & !watching))
==>
var
  before: HoldArray;
  port_free: boolean;
  issue_write: boolean;
  ack_write: boolean;
  issue_word: Word;
  ack_word: Word;
  issue_stage: Update;
  ack_stage: Update;
  want_release: boolean;
  want_scan: boolean;
  grant_release: boolean;
  grant_scan: boolean;
  scan_granted: boolean;
  scan_granted_entry: EntryIndex;
  read_word: Word;
  value: Field;
  entry: EntryRef;
  free_entries: 0..HOLD;
  ram_busy: boolean;
  e: EntryIndex;
begin
  before := hold;
  scan_granted := false;
  undefine scan_granted_entry;

  -- hand over the completion
  port_free := !cpl_valid | cpl_ready;
  if cpl_valid & cpl_ready then
    cpl_valid := false;
  end;

  -- complete a done entry
  ram_busy := false;
  for k: EntryIndex do
    e := (done_next + k) % HOLD;
    if port_free & before[e].state = Held & before[e].done & hold[e].state = Held then
      CompleteEntry(e);
      port_free := false;
      ram_busy := true;
      done_next := (e + 1) % HOLD;
    end;
  end;

  -- apply the scanner check
  if scan_checked then
    if hold[scan_checked_entry].state = Held then
      if scan_pass & port_free then
        CompleteEntry(scan_checked_entry);
        port_free := false;
      elsif scan_pass then
        assert hold[scan_checked_entry].release.pending = 0 "release marked done with a write unacknowledged";
        hold[scan_checked_entry].done := true;
        undefine hold[scan_checked_entry].release.snapshot;
      end;
    end;
    scan_checked := false;
    undefine scan_checked_entry;
    undefine scan_pass;
  end;

  -- apply the new release check
  if checked.valid then
    if checked_pass & port_free then
      assert checked.pending = 0 "release completed with a write unacknowledged";
      cpl_valid := true;
      port_free := false;
      EndWatch(checked);
      if checked.entry != HOLD then
        ClearEntry(hold[checked.entry]);
      end;
    else
      assert checked.entry != HOLD "failed release has no hold entry";
      if checked_pass then
        assert checked.pending = 0 "release marked done with a write unacknowledged";
      end;
      hold[checked.entry].state := Held;
      hold[checked.entry].done := checked_pass;
      hold[checked.entry].release := checked;
      if checked_pass then
        undefine hold[checked.entry].release.snapshot;
      end;
      if checked.watched then
        watch_age := 0;
      end;
    end;
    ClearRelease(checked);
    undefine checked_pass;
  end;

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

  -- read the ack table
  undefine ack_stage;
  ack_stage.valid := false;
  if ack.port.valid then
    ack_stage := ack.port;
    ack_stage.base := ReadWord(ack, ack_write, ack_word);
  else
    want_release := snapped.valid;
    want_scan := scan_valid;
    grant_scan := want_scan & (!want_release | turn_scanner);
    grant_release := want_release & !grant_scan;
    if grant_scan then
      turn_scanner := false;
    elsif grant_release then
      turn_scanner := true;
    end;

    if grant_release then
      read_word := ReadWord(ack, ack_write, ack_word);
      value := read_word[snapped.scope];
      checked := snapped;
      checked_pass := Reached(value, snapped.snapshot);
      if checked_pass then
        assert snapped.pending = 0 "check passed with a write unacknowledged";
      end;
      ClearRelease(snapped);
    end;

    if grant_scan then
      read_word := ReadWord(ack, ack_write, ack_word);
      value := read_word[scan_scope];
      scan_checked := true;
      scan_checked_entry := scan_entry;
      scan_pass := Reached(value, scan_snapshot);
      if scan_pass then
        assert hold[scan_entry].release.pending = 0 "check passed with a write unacknowledged";
      end;
      scan_granted := true;
      scan_granted_entry := scan_entry;
      scan_valid := false;
      undefine scan_entry;
      undefine scan_scope;
      undefine scan_snapshot;
      end;
  end;

  -- read the issue table
  undefine issue_stage;
  issue_stage.valid := false;
  if issue.port.valid then
    issue_stage := issue.port;
    issue_stage.base := ReadWord(issue, issue_write, issue_word);
    if accepted.valid & isundefined(accepted.snapshot) & tap = accepted.scope then
      accepted.correction := accepted.correction + 1;
    end;
  elsif accepted.valid & isundefined(accepted.snapshot) then
    read_word := ReadWord(issue, issue_write, issue_word);
    value := read_word[accepted.scope];
    assert value != UNKNOWN "issue field read before it was written";
    accepted.snapshot := (value + MODULUS - accepted.correction) % MODULUS;
    assert accepted.snapshot = accepted.expected "snapshot differs from the taps before the release";
    undefine accepted.correction;
    undefine accepted.expected;
  end;

  -- pass the snapshot on to the ack check
  if accepted.valid & !isundefined(accepted.snapshot) & !snapped.valid then
    snapped := accepted;
    ClearRelease(accepted);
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

  -- load the scanner from the hold queue
  if !scan_valid & !ram_busy then
    if before[scan_next].state = Held & !before[scan_next].done & hold[scan_next].state = Held then
      scan_valid := true;
      scan_entry := scan_next;
      scan_scope := before[scan_next].release.scope;
      scan_snapshot := before[scan_next].release.snapshot;
    end;
    scan_next := (scan_next + 1) % HOLD;
  end;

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
    CountAck(accepted, ack_in, amount);
    CountAck(snapped, ack_in, amount);
    CountAck(checked, ack_in, amount);
    for e: EntryIndex do
      CountAck(hold[e].release, ack_in, amount);
    end;
  else
    ack_run := 0;
  end;

  -- accept a release
  if command != SCOPES then
    entry := HOLD;
    for e: EntryIndex do
      if entry = HOLD & hold[e].state = Free then
        entry := e;
      end;
    end;
    if entry != HOLD then
      hold[entry].state := Reserved;
    end;
    accepted.valid := true;
    accepted.scope := command;
    accepted.entry := entry;
    accepted.correction := 0;
    accepted.expected := issued[command];
    accepted.pending := Outstanding(command);
    accepted.watched := watch;
    if watch then
      watching := true;
      watch_wait := 0;
    end;
  end;

  -- age the held entries
  for e: EntryIndex do
    if hold[e].state = Held & hold[e].release.watched then
      if hold[e].done then
        undefine watch_age;
      elsif scan_granted & scan_granted_entry = e then
        watch_age := 0;
      else
        assert watch_age < CHECK_BOUND "held release not checked within the bound";
        watch_age := watch_age + 1;
      end;
    end;
  end;
  CountWait(accepted, cpl_ready);
  CountWait(snapped, cpl_ready);
  CountWait(checked, cpl_ready);
  for e: EntryIndex do
    CountWait(hold[e].release, cpl_ready);
  end;

  -- register the command ready
  free_entries := 0;
  for e: EntryIndex do
    if hold[e].state = Free then
      free_entries := free_entries + 1;
    end;
  end;
  cmd_ready := !accepted.valid & free_entries > 0;

  Normalize();
end;
end;
