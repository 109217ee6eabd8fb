-- SIZES
const
  SEGMENTS: 2;
  ENTRIES: 2;
  QUEUE: SEGMENTS * ENTRIES;
  POINTERS: 2 * QUEUE;
  MASKS: 2;                -- store masks 01 and 11; 10 is 01 mirrored
  WINDOW: 3;               -- K
  L1_LATENCY: 3;           -- W, at least 2
  LATE_DATA: true;         -- the core may retire a store before its data write
  STORE_OPS: 1 + 2 * MASKS + QUEUE;

type
  pointer_t: 0..POINTERS-1;
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  byte_t: 0..1;
  mask_t: array [byte_t] of boolean;
  op_t: 0..STORE_OPS-1;    -- idle, allocate by mask without and with data, data write by index
  retire_t: 0..3;
  window_t: 1..WINDOW-1;
  l1_slot_t: 1..L1_LATENCY-1;

  entry_state_t: enum { FREE, PENDING, READY, RETIRED, COMMITTED, DRAINED };
  core_store_t: enum { NONE, WAITING, WRITTEN, RETIRED_WAITING };

  entry_t: record
    state: entry_state_t;
    mask: mask_t;
  end;

  load_t: record
    valid: boolean;
    age: pointer_t;
    miss: mask_t;          -- bytes that the core takes from the L1
  end;

var
  -- QUEUE STATE
  entry: array [index_t] of entry_t;
  search_head: pointer_t;
  head: pointer_t;
  commit: pointer_t;
  tail: pointer_t;
  drained: array [window_t] of boolean;      -- handshakes 1 to K-1 cycles ago

  -- CORE VIEW
  core_tail: pointer_t;
  core_commit: pointer_t;
  core_store: array [index_t] of core_store_t;
  credit: count_t;
  load: load_t;

  -- L1
  l1_pending: array [l1_slot_t] of mask_t;   -- written 1 to W-1 cycles ago, not yet readable

-- POINTERS
function distance(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + POINTERS - first) % POINTERS;
end;

function step(pointer: pointer_t; count: pointer_t): pointer_t;
begin
  return (pointer + count) % POINTERS;
end;

function index(pointer: pointer_t): index_t;
begin
  return pointer % QUEUE;
end;

function window_drains(): count_t;
var
  count: count_t;
begin
  count := 0;
  for j: window_t do
    if drained[j] then count := count + 1; end;
  end;
  return count;
end;

function entries_follow_pointers(): boolean;
var
  drained_end: count_t;
  retired_end: count_t;
  live_end: count_t;
  offset: index_t;
  state: entry_state_t;
begin
  drained_end := distance(search_head, head);
  retired_end := distance(search_head, commit);
  live_end := distance(search_head, tail);
  for e: index_t do
    offset := (e + QUEUE - index(search_head)) % QUEUE;
    state := entry[e].state;
    if offset < drained_end then
      if state != DRAINED then return false; end;
    elsif offset < retired_end then
      if state != RETIRED & state != COMMITTED then return false; end;
    elsif offset < live_end then
      if state != PENDING & state != READY then return false; end;
    else
      if state != FREE then return false; end;
    end;
  end;
  return true;
end;

-- STORE PORT OPERATIONS
function is_alloc(op: op_t): boolean;
begin
  return op >= 1 & op <= 2 * MASKS;
end;

function alloc_has_data(op: op_t): boolean;
begin
  return op > MASKS & op <= 2 * MASKS;
end;

function is_write(op: op_t): boolean;
begin
  return op > 2 * MASKS;
end;

function write_index(op: op_t): index_t;
begin
  return op - 2 * MASKS - 1;
end;

function alloc_mask(op: op_t): mask_t;
var
  code: 1..MASKS;
  mask: mask_t;
begin
  code := (op - 1) % MASKS + 1;
  mask[0] := code <= 2;
  mask[1] := code >= 2;
  return mask;
end;

-- CORE
-- The core acts on its own view: mirrored pointers, the stores it owns and the
-- credit from the registered st_free. It never reads the queue's entries.
function alloc_count(op0: op_t; op1: op_t): 0..2;
begin
  return (is_alloc(op0) ? 1 : 0) + (is_alloc(op1) ? 1 : 0);
end;

function core_may_retire(retire: retire_t): boolean;
var
  pointer: pointer_t;
begin
  if retire > distance(core_commit, core_tail) then return false; end;
  for k: 0..2 do
    if k < retire then
      pointer := step(core_commit, k);
      if load.valid & distance(core_commit, pointer) >= distance(core_commit, load.age) then
        return false;
      end;
      if !(core_store[index(pointer)] = WRITTEN | (LATE_DATA & core_store[index(pointer)] = WAITING)) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A store retired in this cycle with its data written no longer takes data.
function core_may_write(target: index_t; retire: retire_t): boolean;
begin
  switch core_store[target]
    case NONE:
      return false;
    case WRITTEN:
      return (target + QUEUE - index(core_commit)) % QUEUE >= retire;
    else
      return true;
  end;
end;

function core_allows(op0: op_t; op1: op_t; retire: retire_t; flush: boolean): boolean;
begin
  if alloc_count(op0, op1) > credit then return false; end;
  if is_write(op0) then
    if !core_may_write(write_index(op0), retire) then return false; end;
  end;
  if is_write(op1) then
    if !core_may_write(write_index(op1), retire) &
       !(is_alloc(op0) & write_index(op1) = index(core_tail) & !flush) then
      return false;
    end;
  end;
  return core_may_retire(retire);
end;

-- QUEUE
-- The store writes of a cycle take effect in order. After st0's data write to a
-- store retired without data, st1's write to it is ignored as a protocol error;
-- the model holds no data values, so the entry's state is the same either way.
procedure store_write(op: op_t; var written: array [index_t] of boolean);
var
  e: index_t;
begin
  if is_alloc(op) then
    assert distance(search_head, tail) < QUEUE "allocation with no free entry";
    e := index(tail);
    assert entry[e].state = FREE "allocation into an entry inside the search window";
    entry[e].mask := alloc_mask(op);
    if alloc_has_data(op) then
      entry[e].state := READY;
      core_store[e] := WRITTEN;
    else
      entry[e].state := PENDING;
      core_store[e] := WAITING;
    end;
    tail := step(tail, 1);
    core_tail := step(core_tail, 1);
  elsif is_write(op) then
    e := write_index(op);
    switch entry[e].state
      case PENDING, READY:
        entry[e].state := READY;
        core_store[e] := WRITTEN;
      case RETIRED:
        entry[e].state := COMMITTED;
        core_store[e] := NONE;
      case COMMITTED:
        assert written[e] "data write that the entry does not expect";
      else
        error "data write that the entry does not expect";
    end;
    written[e] := true;
  end;
end;

-- CYCLE
-- One rule is one clock cycle: the drain handshake, then retire, flush and the two
-- store ports in the order that the specification gives, then the search window
-- and the L1 move on by one cycle.
ruleset op0: op_t; op1: op_t; retire: retire_t; flush: boolean; ready: boolean do
  rule "cycle"
    alloc_count(op0, op1) <= credit &
    (!ready | entry[index(head)].state = COMMITTED) &
    core_allows(op0, op1, retire, flush)
  ==>
  var
    free_entries: count_t;
    allocs: 0..2;
    handshake: boolean;
    drained_mask: mask_t;
    written: array [index_t] of boolean;
    drained_before: array [window_t] of boolean;
    l1_before: array [l1_slot_t] of mask_t;
    e: index_t;
  begin
    free_entries := QUEUE - distance(search_head, tail);
    allocs := alloc_count(op0, op1);

    -- drain
    handshake := ready;
    for b: byte_t do drained_mask[b] := false; end;
    if handshake then
      e := index(head);
      assert head != commit "drain of an unretired store";
      entry[e].state := DRAINED;
      drained_mask := entry[e].mask;
      head := step(head, 1);
    end;

    -- retire
    for k: 0..2 do
      if k < retire then
        e := index(commit);
        switch entry[e].state
          case PENDING:
            entry[e].state := RETIRED;
            core_store[e] := RETIRED_WAITING;
          case READY:
            entry[e].state := COMMITTED;
            core_store[e] := NONE;
          else
            error "retire of an entry that is not an unretired store";
        end;
        commit := step(commit, 1);
        core_commit := step(core_commit, 1);
      end;
    end;

    -- flush, or the store writes
    if flush then
      while tail != commit do
        tail := step(tail, POINTERS - 1);
        e := index(tail);
        assert entry[e].state = PENDING | entry[e].state = READY "flush of an entry that is not an unretired store";
        entry[e].state := FREE;
        undefine entry[e].mask;
        core_store[e] := NONE;
      end;
      core_tail := core_commit;

      -- A pending load younger than the new commit is on the wrong path, and the
      -- core discards its result.
      if load.valid & distance(search_head, load.age) > distance(search_head, commit) then
        load.valid := false;
        undefine load.age;
        undefine load.miss;
      end;
    else
      for i: index_t do written[i] := false; end;
      store_write(op0, written);
      store_write(op1, written);
    end;
    credit := free_entries - allocs;

    -- search window
    if drained[WINDOW-1] then
      e := index(search_head);
      assert entry[e].state = DRAINED "release of an entry that is not drained";
      entry[e].state := FREE;
      undefine entry[e].mask;
      search_head := step(search_head, 1);
    end;
    drained_before := drained;
    for j: window_t do
      drained[j] := j = 1 ? handshake : drained_before[j-1];
    end;

    -- L1 writes
    l1_before := l1_pending;
    for j: l1_slot_t do
      l1_pending[j] := j = 1 ? drained_mask : l1_before[j-1];
    end;
  end;
end;

-- LOADS
-- A load is presented at the start of a cycle and sees the queue as it stands then.
-- Its age lies in [commit, tail], because stores younger than an unfinished load
-- cannot have retired.
ruleset age: pointer_t do
  rule "load"
    !load.valid & distance(commit, age) <= distance(commit, tail)
  ==>
  var
    found: mask_t;
    replay: boolean;
    pointer: pointer_t;
    e: index_t;
  begin
    replay := false;
    for b: byte_t do found[b] := false; end;
    pointer := age;
    while pointer != search_head do
      pointer := step(pointer, POINTERS - 1);
      e := index(pointer);
      assert entry[e].state != FREE "search window holds a free entry";
      for b: byte_t do
        if !found[b] & entry[e].mask[b] then
          found[b] := true;
          if entry[e].state = PENDING | entry[e].state = RETIRED then
            replay := true;
          end;
        end;
      end;
    end;

    if !replay & (!found[0] | !found[1]) then
      load.valid := true;
      load.age := age;
      for b: byte_t do load.miss[b] := !found[b]; end;
    end;
  end;
end;

-- The L1 read runs R >= 0 cycles after the load was presented.
rule "l1 read"
  load.valid
==>
begin
  for b: byte_t do
    if load.miss[b] then
      for j: l1_slot_t do
        assert !l1_pending[j][b] "load misses a drained store in both the queue and the L1";
      end;
    end;
  end;
  load.valid := false;
  undefine load.age;
  undefine load.miss;
end;

-- RESET
startstate
begin
  for e: index_t do
    entry[e].state := FREE;
    undefine entry[e].mask;
    core_store[e] := NONE;
  end;
  search_head := 0;
  head := 0;
  commit := 0;
  tail := 0;
  core_tail := 0;
  core_commit := 0;
  credit := QUEUE;
  for j: window_t do drained[j] := false; end;
  for j: l1_slot_t do
    for b: byte_t do l1_pending[j][b] := false; end;
  end;
  load.valid := false;
  undefine load.age;
  undefine load.miss;
end;

-- PROPERTIES
invariant "pointers in order"
  distance(search_head, head) + distance(head, commit) + distance(commit, tail) = distance(search_head, tail) &
  distance(search_head, tail) <= QUEUE;

invariant "entry states follow the pointers"
  entries_follow_pointers();

invariant "search window holds the drains of the last K-1 cycles"
  window_drains() = distance(search_head, head);

invariant "core mirrors the pointers"
  core_tail = tail & core_commit = commit;

invariant "credit never exceeds the free entries"
  credit <= QUEUE - distance(search_head, tail);

liveness "every retired store drains"
  head = commit;

liveness "queue empties and credit returns"
  search_head = tail & credit = QUEUE & !load.valid;
