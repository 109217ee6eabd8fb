-- SIZES
const
  SEGMENTS: 2;
  ENTRIES: 2;
  GROUP: 1;                -- segments in one S4 partial pick
  LOADS: 3;
  QUEUE: SEGMENTS * ENTRIES;
  POINTERS: 2 * QUEUE;
  GROUPS: SEGMENTS / GROUP;
  WINDOW: 3;               -- DRAIN_DELAY, K
  STORE_CHOICES: 15;

type
  pointer_t: 0..POINTERS-1;
  index_t: 0..QUEUE-1;
  segment_t: 0..SEGMENTS-1;
  slot_t: 0..ENTRIES-1;
  group_t: 0..GROUPS-1;
  rank_t: 0..SEGMENTS;
  byte_t: 0..1;
  port_t: 0..1;
  load_port_t: 0..LOADS-1;
  mask_t: array [byte_t] of boolean;
  window_t: 1..WINDOW-1;
  retire_t: 0..1;
  load_choice_t: 0..POINTERS;        -- 0: no load, else age + 1
  store_choice_t: 0..STORE_CHOICES-1;

  -- Store data is written as the store's own pointer, so a result from a wrong
  -- or stale store never matches by chance.
  data_t: pointer_t;

  -- REFERENCE
  stored_t: record
    mask: mask_t;
    ready: boolean;
    data: data_t;
  end;

  result_t: record
    replay: boolean;
    hit: mask_t;
    data: array [byte_t] of data_t;
  end;

  -- TOP STORE CONTROL
  op_kind_t: enum { IDLE, ALLOC, WRITE };

  port_op_t: record
    kind: op_kind_t;
    mask: mask_t;
    with_data: boolean;
    index: index_t;
  end;

  write_t: record
    valid: boolean;
    alloc: boolean;
    index: index_t;
    pointer: pointer_t;          -- allocations only, for the bypass
    mask: mask_t;
    data_valid: boolean;
    data: data_t;
  end;

  clear_bus_t: record
    flush_valid: boolean;
    flush_from: pointer_t;
    flush_to: pointer_t;
    release_valid: boolean;
    release_index: index_t;
  end;

  -- TILE
  tile_entry_t: record
    valid: boolean;
    ready: boolean;
    mask: mask_t;
    data: data_t;
  end;

  candidate_t: record
    hit: boolean;
    ready: boolean;
    wrap: boolean;
    data: data_t;
  end;

  pick_t: record
    hit: boolean;
    ready: boolean;
    rank: rank_t;
    data: data_t;
  end;

  -- LOAD PIPELINE
  load_t: record
    valid: boolean;
    age: pointer_t;
    search_head: pointer_t;
    expected: result_t;
  end;

  loads_t: array [load_port_t] of load_choice_t;

  snapshot_t: record
    stored: array [index_t] of stored_t;
    search_head: pointer_t;
    head: pointer_t;
    commit: pointer_t;
    tail: pointer_t;
    drained: array [window_t] of boolean;
    s1_write: array [port_t] of write_t;
    s1_clear: clear_bus_t;
    tile_write: array [port_t] of write_t;
    tile_clear: clear_bus_t;
    tile: array [index_t] of tile_entry_t;
  end;

var
  -- reference queue, as the specification states it
  stored: array [index_t] of stored_t;
  search_head: pointer_t;
  head: pointer_t;
  commit: pointer_t;
  tail: pointer_t;
  drained: array [window_t] of boolean;     -- handshakes 1 to K-1 cycles ago

  -- store, flush and release buses: S1 in the top, then the tile input
  s1_write: array [port_t] of write_t;
  s1_clear: clear_bus_t;
  tile_write: array [port_t] of write_t;
  tile_clear: clear_bus_t;

  -- tile entries
  tile: array [index_t] of tile_entry_t;

  -- load search pipeline, one set per load port
  s1_load: array [load_port_t] of load_t;                -- top, with search_head
  s2_load: array [load_port_t] of load_t;                -- tile input
  s2_bypass: array [load_port_t] of array [byte_t] of candidate_t;
  s3_load: array [load_port_t] of load_t;
  s3_bypass: array [load_port_t] of array [byte_t] of candidate_t;
  s3_candidate: array [load_port_t] of array [segment_t] of array [byte_t] of candidate_t;
  s4_load: array [load_port_t] of load_t;
  s4_bypass: array [load_port_t] of array [byte_t] of candidate_t;
  s4_pick: array [load_port_t] of array [group_t] of array [byte_t] of pick_t;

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

-- The index lies in the pointer range [first, last) of at most QUEUE entries.
function in_range(i: index_t; first: pointer_t; last: pointer_t): boolean;
begin
  return (i + QUEUE - index(first)) % QUEUE < distance(first, last);
end;

function live_pointer(i: index_t): pointer_t;
begin
  return step(search_head, (i + QUEUE - index(search_head)) % QUEUE);
end;

-- STORE CHOICES
-- Only writes that meet on one entry or in the bypass are paired on the two
-- ports. 0 idle, 1-4 st0 allocation, 5-8 two allocations with st0 writing both
-- bytes and st1 byte 0, 9-10 st0 allocation without data and st1 data write to
-- it, 11-14 st0 data write.
function alloc_op(code: 0..3): port_op_t;
var
  op: port_op_t;
begin
  op.kind := ALLOC;
  op.mask[0] := true;
  op.mask[1] := code >= 2;
  op.with_data := code % 2 = 1;
  undefine op.index;
  return op;
end;

function idle_op(): port_op_t;
var
  op: port_op_t;
begin
  op.kind := IDLE;
  undefine op.mask;
  undefine op.with_data;
  undefine op.index;
  return op;
end;

function write_op(i: index_t): port_op_t;
var
  op: port_op_t;
begin
  op.kind := WRITE;
  undefine op.mask;
  undefine op.with_data;
  op.index := i;
  return op;
end;

function store_op(choice: store_choice_t; port: port_t): port_op_t;
begin
  if choice = 0 then
    return idle_op();
  elsif choice <= 4 then
    return port = 0 ? alloc_op(choice - 1) : idle_op();
  elsif choice <= 8 then
    return port = 0 ? alloc_op(2 + (choice - 5) / 2) : alloc_op((choice - 5) % 2);
  elsif choice <= 10 then
    return port = 0 ? alloc_op(2 * (choice - 9)) : write_op(index(tail));
  else
    return port = 0 ? write_op(choice - 11) : idle_op();
  end;
end;

function alloc_count(choice: store_choice_t): 0..2;
begin
  if choice = 0 | choice >= 11 then
    return 0;
  elsif choice >= 5 & choice <= 8 then
    return 2;
  else
    return 1;
  end;
end;

-- CORE
-- The core writes the data of each store once and retires only stores with
-- their data. It may allocate every entry that is free in the cycle, which is
-- more than the registered st_free allows. The L1 takes every drain at once.
function core_allows(choice: store_choice_t; retire: retire_t): boolean;
var
  i: index_t;
begin
  if alloc_count(choice) > QUEUE - distance(search_head, tail) then return false; end;
  if choice >= 11 then
    i := choice - 11;
    return in_range(i, step(commit, retire), tail) & !stored[i].ready;
  end;
  return true;
end;

function retire_allowed(retire: retire_t): boolean;
begin
  if retire > distance(commit, tail) then return false; end;
  for k: 0..1 do
    if k < retire then
      if !stored[index(step(commit, k))].ready then return false; end;
    end;
  end;
  return true;
end;

-- REFERENCE RESULT
-- The youngest store older than the load that writes each byte, from the queue as
-- it stands in the load's cycle and that cycle's older allocations.
function reference_result(age: pointer_t; var fresh: array [port_t] of write_t): result_t;
var
  result: result_t;
  found: mask_t;
  pointer: pointer_t;
  mask: mask_t;
  ready: boolean;
  data: data_t;
  from_port: boolean;
begin
  result.replay := false;
  for b: byte_t do
    found[b] := false;
    result.hit[b] := false;
    undefine result.data[b];
  end;

  pointer := age;
  while pointer != search_head do
    pointer := step(pointer, POINTERS - 1);
    from_port := false;
    for port: port_t do
      if fresh[port].valid & fresh[port].alloc then
        if fresh[port].pointer = pointer then
          from_port := true;
          mask := fresh[port].mask;
          ready := fresh[port].data_valid;
          if ready then data := fresh[port].data; else undefine data; end;
        end;
      end;
    end;
    if !from_port then
      mask := stored[index(pointer)].mask;
      ready := stored[index(pointer)].ready;
      if ready then data := stored[index(pointer)].data; else undefine data; end;
    end;

    for b: byte_t do
      if !found[b] & mask[b] then
        found[b] := true;
        if ready then
          result.hit[b] := true;
          result.data[b] := data;
        else
          result.replay := true;
        end;
      end;
    end;
  end;

  if result.replay then
    for b: byte_t do
      result.hit[b] := false;
      undefine result.data[b];
    end;
  end;
  return result;
end;

-- TILE COMPARE AND SELECT
function tile_candidate(segment: segment_t; b: byte_t; age: pointer_t; window_start: pointer_t): candidate_t;
var
  candidate: candidate_t;
  last: index_t;                 -- index of age - 1
  e: index_t;
  first_pass: boolean;
begin
  candidate.hit := false;
  undefine candidate.ready;
  undefine candidate.wrap;
  undefine candidate.data;
  last := index(step(age, POINTERS - 1));

  -- slots at or below age - 1 first, then the wrap pass, each highest first
  for pass: 0..1 do
    for down: slot_t do
      e := segment * ENTRIES + (ENTRIES - 1 - down);
      first_pass := last / ENTRIES != segment | e <= last;
      if !candidate.hit & first_pass = (pass = 0) & tile[e].valid &
         in_range(e, window_start, age) then
        if tile[e].mask[b] then
          candidate.hit := true;
          candidate.ready := tile[e].ready;
          candidate.wrap := pass = 1;
          if tile[e].ready then candidate.data := tile[e].data; end;
        end;
      end;
    end;
  end;
  return candidate;
end;

function rank(segment: segment_t; wrap: boolean; age: pointer_t): rank_t;
var
  age_segment: segment_t;
begin
  age_segment := index(step(age, POINTERS - 1)) / ENTRIES;
  return wrap ? SEGMENTS : (age_segment + SEGMENTS - segment) % SEGMENTS;
end;

-- BYPASS
function bypass_candidate(b: byte_t; age: pointer_t): candidate_t;
var
  candidate: candidate_t;
  offset: pointer_t;
begin
  candidate.hit := false;
  undefine candidate.ready;
  undefine candidate.wrap;
  undefine candidate.data;
  for port: port_t do
    if s1_write[port].valid & s1_write[port].alloc then
      offset := distance(s1_write[port].pointer, age);
      if offset >= 1 & offset <= QUEUE & s1_write[port].mask[b] then
        candidate.hit := true;
        candidate.ready := s1_write[port].data_valid;
        candidate.wrap := false;
        if s1_write[port].data_valid then
          candidate.data := s1_write[port].data;
        else
          undefine candidate.data;
        end;
      end;
    end;
  end;
  return candidate;
end;

-- IDLE REGISTERS
procedure clear_write(var write: write_t);
begin
  undefine write;
  write.valid := false;
end;

procedure clear_bus(var bus: clear_bus_t);
begin
  undefine bus;
  bus.flush_valid := false;
  bus.release_valid := false;
end;

procedure clear_loads();
begin
  undefine s1_load;
  undefine s2_load;
  undefine s3_load;
  undefine s4_load;
  for l: load_port_t do
    s1_load[l].valid := false;
    s2_load[l].valid := false;
    s3_load[l].valid := false;
    s4_load[l].valid := false;
  end;
  undefine s2_bypass;
  undefine s3_bypass;
  undefine s3_candidate;
  undefine s4_bypass;
  undefine s4_pick;
end;

function pipeline_empty(): boolean;
begin
  for l: load_port_t do
    if s1_load[l].valid | s2_load[l].valid | s3_load[l].valid | s4_load[l].valid then
      return false;
    end;
  end;
  return true;
end;

procedure save(var copy: snapshot_t);
begin
  copy.stored := stored;
  copy.search_head := search_head;
  copy.head := head;
  copy.commit := commit;
  copy.tail := tail;
  copy.drained := drained;
  copy.s1_write := s1_write;
  copy.s1_clear := s1_clear;
  copy.tile_write := tile_write;
  copy.tile_clear := tile_clear;
  copy.tile := tile;
end;

procedure restore(var copy: snapshot_t);
begin
  stored := copy.stored;
  search_head := copy.search_head;
  head := copy.head;
  commit := copy.commit;
  tail := copy.tail;
  drained := copy.drained;
  s1_write := copy.s1_write;
  s1_clear := copy.s1_clear;
  tile_write := copy.tile_write;
  tile_clear := copy.tile_clear;
  tile := copy.tile;
  clear_loads();
end;

-- WRAP SYMMETRY
-- Adding QUEUE to every pointer changes no distance and no index. Each state is
-- kept with search_head below QUEUE, which halves the states to be stored.
procedure turn(var pointer: pointer_t);
begin
  if !isundefined(pointer) then
    pointer := (pointer + QUEUE) % POINTERS;
  end;
end;

procedure turn_write(var write: write_t);
begin
  if write.valid then
    turn(write.pointer);
    turn(write.data);
  end;
end;

procedure turn_bus(var bus: clear_bus_t);
begin
  if bus.flush_valid then
    turn(bus.flush_from);
    turn(bus.flush_to);
  end;
end;

procedure normalize();
begin
  if search_head >= QUEUE then
    turn(search_head);
    turn(head);
    turn(commit);
    turn(tail);
    for i: index_t do
      turn(stored[i].data);
      turn(tile[i].data);
    end;
    for port: port_t do
      turn_write(s1_write[port]);
      turn_write(tile_write[port]);
    end;
    turn_bus(s1_clear);
    turn_bus(tile_clear);
  end;
end;

-- CLOCK
-- One call is one clock cycle with the inputs given. Registers are written from
-- the last stage back, so each stage reads the value of the cycle before. With
-- stores false only the load stages move, for the cycles after a compare whose
-- store side is thrown away.
procedure clock(loads: loads_t; retire: retire_t; flush: boolean; choice: store_choice_t; stores: boolean);
var
  op: array [port_t] of port_op_t;
  fresh: array [port_t] of write_t;
  clears: clear_bus_t;
  result: result_t;
  best: pick_t;
  e: index_t;
  pointer: pointer_t;
  written: array [index_t] of boolean;
  cleared: array [index_t] of boolean;
  drained_before: array [window_t] of boolean;
  handshake: boolean;
  new_tail: pointer_t;
begin
  if choice != 0 then
    op[0] := store_op(choice, 0);
    op[1] := store_op(choice, 1);
  end;

  -- S5: last pick, bypass override, merge and the result check
  for l: load_port_t do
    if s4_load[l].valid then
      result.replay := false;
      for b: byte_t do
        best.hit := false;
        for g: group_t do
          if s4_pick[l][g][b].hit & (!best.hit | s4_pick[l][g][b].rank < best.rank) then
            best := s4_pick[l][g][b];
          end;
        end;
        if s4_bypass[l][b].hit then
          best.hit := true;
          best.ready := s4_bypass[l][b].ready;
          if best.ready then best.data := s4_bypass[l][b].data; end;
        end;
        result.hit[b] := best.hit;
        undefine result.data[b];
        if best.hit then
          if best.ready then
            result.data[b] := best.data;
          else
            result.replay := true;
          end;
        end;
      end;
      if result.replay then
        for b: byte_t do
          result.hit[b] := false;
          undefine result.data[b];
        end;
      end;

      assert result.replay = s4_load[l].expected.replay "replay differs from the reference";
      for b: byte_t do
        assert result.hit[b] = s4_load[l].expected.hit[b] "hit differs from the reference";
        if result.hit[b] then
          assert result.data[b] = s4_load[l].expected.data[b] "data differs from the reference";
        end;
      end;
    end;
  end;

  -- S4: partial picks, each keeping its rank
  for l: load_port_t do
    if s3_load[l].valid | s4_load[l].valid then
      s4_load[l] := s3_load[l];
      s4_bypass[l] := s3_bypass[l];
      undefine s4_pick[l];
      if s3_load[l].valid then
        for g: group_t do
          for b: byte_t do
            s4_pick[l][g][b].hit := false;
            for member: 0..GROUP-1 do
              alias candidate: s3_candidate[l][g * GROUP + member][b] do
                if candidate.hit then
                  best.hit := true;
                  best.ready := candidate.ready;
                  best.rank := rank(g * GROUP + member, candidate.wrap, s3_load[l].age);
                  undefine best.data;
                  if best.ready then best.data := candidate.data; end;
                  if !s4_pick[l][g][b].hit | best.rank < s4_pick[l][g][b].rank then
                    s4_pick[l][g][b] := best;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- S3: tile compare on the entries as they stand in this cycle
  for l: load_port_t do
    if s2_load[l].valid | s3_load[l].valid then
      s3_load[l] := s2_load[l];
      s3_bypass[l] := s2_bypass[l];
      undefine s3_candidate[l];
      if s2_load[l].valid then
        for s: segment_t do
          for b: byte_t do
            s3_candidate[l][s][b] := tile_candidate(s, b, s2_load[l].age, s2_load[l].search_head);
          end;
        end;
      end;
    end;
  end;

  if stores then
    -- tile entry updates from the tile input registers
    for i: index_t do
      written[i] := false;
      cleared[i] := false;
    end;
    if tile_clear.flush_valid then
      pointer := tile_clear.flush_from;
      while pointer != tile_clear.flush_to do
        cleared[index(pointer)] := true;
        pointer := step(pointer, 1);
      end;
    end;
    if tile_clear.release_valid then
      cleared[tile_clear.release_index] := true;
    end;
    for i: index_t do
      if cleared[i] then
        undefine tile[i];
        tile[i].valid := false;
      end;
    end;
    for port: port_t do
      if tile_write[port].valid then
        e := tile_write[port].index;
        assert !cleared[e] "entry write and clear meet on one entry";
        if tile_write[port].alloc then
          assert !tile[e].valid | written[e] "allocation into a valid tile entry";
          tile[e].valid := true;
          tile[e].mask := tile_write[port].mask;
          tile[e].ready := tile_write[port].data_valid;
          if !tile_write[port].data_valid then undefine tile[e].data; end;
        else
          tile[e].ready := true;
        end;
        if tile_write[port].data_valid then
          tile[e].data := tile_write[port].data;
        end;
        written[e] := true;
      end;
    end;

    -- tile input registers
    for port: port_t do
      if s1_write[port].valid | tile_write[port].valid then
        tile_write[port] := s1_write[port];
      end;
    end;
    if s1_clear.flush_valid | s1_clear.release_valid | tile_clear.flush_valid | tile_clear.release_valid then
      tile_clear := s1_clear;
    end;
  end;

  -- S2: broadcast, and the same-cycle bypass in the top
  for l: load_port_t do
    if s1_load[l].valid | s2_load[l].valid then
      s2_load[l] := s1_load[l];
      undefine s2_bypass[l];
      if s1_load[l].valid then
        for b: byte_t do
          s2_bypass[l][b] := bypass_candidate(b, s1_load[l].age);
        end;
      end;
    end;
  end;

  if stores then
    -- store writes, st0 then st1, resolved in the cycle they are presented
    new_tail := tail;
    for port: port_t do
      clear_write(fresh[port]);
      if !flush & choice != 0 then
        switch op[port].kind
          case ALLOC:
            assert distance(search_head, new_tail) < QUEUE "allocation with no free entry";
            fresh[port].valid := true;
            fresh[port].alloc := true;
            fresh[port].index := index(new_tail);
            fresh[port].pointer := new_tail;
            fresh[port].mask := op[port].mask;
            fresh[port].data_valid := op[port].with_data;
            if op[port].with_data then
              fresh[port].data := new_tail;
            end;
            new_tail := step(new_tail, 1);
          case WRITE:
            e := op[port].index;
            fresh[port].valid := true;
            fresh[port].alloc := false;
            fresh[port].index := e;
            fresh[port].data_valid := true;
            fresh[port].data := live_pointer(e);
        end;
      end;
    end;
  end;

  -- S1: loads presented in this cycle, with the reference result
  for l: load_port_t do
    if loads[l] != 0 | s1_load[l].valid then
      undefine s1_load[l];
      s1_load[l].valid := loads[l] != 0;
      if loads[l] != 0 then
        s1_load[l].age := loads[l] - 1;
        s1_load[l].search_head := search_head;
        s1_load[l].expected := reference_result(loads[l] - 1, fresh);
      end;
    end;
  end;

  if stores then
    -- drain handshake
    handshake := head != commit;
    if handshake then
      head := step(head, 1);
    end;

    -- retire, then flush or the store writes
    commit := step(commit, retire);
    clear_bus(clears);
    if flush then
      if tail != commit then
        clears.flush_valid := true;
        clears.flush_from := commit;
        clears.flush_to := tail;
      end;
      while tail != commit do
        tail := step(tail, POINTERS - 1);
        undefine stored[index(tail)];
      end;
    else
      for port: port_t do
        if fresh[port].valid then
          e := fresh[port].index;
          if fresh[port].alloc then
            stored[e].mask := fresh[port].mask;
            stored[e].ready := fresh[port].data_valid;
            undefine stored[e].data;
          else
            stored[e].ready := true;
          end;
          if fresh[port].data_valid then
            stored[e].data := fresh[port].data;
          end;
        end;
      end;
      tail := new_tail;
    end;

    -- search window: the release leaves with the last cycle that still sees the store
    if drained[WINDOW-1] then
      clears.release_valid := true;
      clears.release_index := index(search_head);
      undefine stored[index(search_head)];
      search_head := step(search_head, 1);
    end;
    drained_before := drained;
    for j: window_t do
      drained[j] := j = 1 ? handshake : drained_before[j-1];
    end;

    -- S1 store, flush and release registers
    for port: port_t do
      if fresh[port].valid | s1_write[port].valid then
        s1_write[port] := fresh[port];
      end;
    end;
    if clears.flush_valid | clears.release_valid | s1_clear.flush_valid | s1_clear.release_valid then
      s1_clear := clears;
    end;
  end;
end;

-- CYCLE
-- Every rule is one cycle of the queue. Before it is taken, the loads that could
-- be presented in that cycle are run on a copy of the state, three at a time on
-- the three load ports, each followed by the four cycles to its result. Nothing
-- presented after a load can change its result, because entry updates take two
-- cycles to reach the tiles, so those cycles are idle, and from the compare on
-- only the load stages are clocked. A retire never reaches the tiles, so it is
-- presented alone and no load is run with it.
--
-- A load's age lies in [commit, tail] after the older allocations of its cycle,
-- because stores younger than an unfinished load cannot have retired. In a flush
-- cycle the tail before the flush is taken, since the load sees the queue as it
-- stood before that cycle.
ruleset retire: retire_t; flush: boolean; choice: store_choice_t do
  rule "cycle"
    (!flush | retire = 0 & choice = 0) &
    (retire = 0 | choice = 0) &
    retire_allowed(retire) &
    core_allows(choice, retire)
  ==>
  var
    saved: snapshot_t;
    loads: loads_t;
    idle: loads_t;
    last: 0..QUEUE+2;
    first: 0..QUEUE+LOADS+2;
  begin
    for l: load_port_t do idle[l] := 0; end;

    if retire = 0 then
      save(saved);
      last := distance(commit, tail) + (flush ? 0 : alloc_count(choice));
      first := 0;
      while first <= last do
        for l: load_port_t do
          loads[l] := first + l <= last ? step(commit, first + l) + 1 : 0;
        end;
        clock(loads, 0, flush, choice, true);
        clock(idle, 0, false, 0, true);
        for cycle: 2..4 do
          clock(idle, 0, false, 0, false);
        end;
        restore(saved);
        first := first + LOADS;
      end;
    end;

    clock(idle, retire, flush, choice, true);
    normalize();
  end;
end;

-- RESET
startstate
begin
  undefine stored;
  search_head := 0;
  head := 0;
  commit := 0;
  tail := 0;
  for j: window_t do drained[j] := false; end;
  for port: port_t do
    clear_write(s1_write[port]);
    clear_write(tile_write[port]);
  end;
  clear_bus(s1_clear);
  clear_bus(tile_clear);
  for i: index_t do
    undefine tile[i];
    tile[i].valid := false;
  end;
  clear_loads();
end;

-- PROPERTIES
invariant "no load between cycles"
  pipeline_empty();

invariant "pointers in order"
  distance(search_head, head) + distance(head, commit) + distance(commit, tail) = distance(search_head, tail) &
  distance(search_head, tail) <= QUEUE;
