-- SIZES

const
  ENTRIES: 2;
  PAIRS: 2;
  KEYS: 3;

type
  id_t: 0 .. ENTRIES - 1;
  pair_t: 0 .. PAIRS - 1;
  key_t: scalarset(KEYS);

  entry_state_t: enum { FREE, LIVE, DRAINING };
  status_t: enum { NEW, MERGED, FULL };

  entry_t: record
    state: entry_state_t;
    key: key_t;
    requested: boolean;
  end;

  table_t: array [id_t] of entry_t;

  -- first compare cycle registers
  release_in_t: record
    valid: boolean;
    id: id_t;
    key: key_t;
    match: boolean;                   -- entry live under this key
  end;

  miss_in_t: record
    valid: boolean;
    key: key_t;
    match: array [id_t] of boolean;   -- entry live under this key
  end;

  stage_t: record
    release: release_in_t;
    misses: array [pair_t] of miss_in_t;
  end;

  -- second compare cycle results, kept one cycle for the corrections
  allocation_t: record
    valid: boolean;
    id: id_t;
    key: key_t;
  end;

  result_t: record
    released: boolean;
    release_id: id_t;
    allocations: array [pair_t] of allocation_t;
  end;

  pair_flags_t: array [pair_t] of boolean;
  pair_keys_t: array [pair_t] of key_t;

  outcome_t: record
    accepted: boolean;
    status: array [pair_t] of status_t;
    id: array [pair_t] of id_t;
  end;

var
  table: table_t;
  stage: stage_t;
  previous: result_t;
  reference: table_t;

-- HELPERS

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.release.valid := false;
  for p: pair_t do
    s.misses[p].valid := false;
  end;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.released := false;
  for p: pair_t do
    r.allocations[p].valid := false;
  end;
end;

function live_under(t: table_t; e: id_t; k: key_t): boolean;
begin
  return t[e].state = LIVE & t[e].key = k;
end;

-- REFERENCE

-- The requests of one cycle, one at a time in table order, on the table as
-- it stands when they resolve.
procedure sequential(s: stage_t; var t: table_t; var o: outcome_t);
var found: boolean;
begin
  undefine o;
  o.accepted := false;

  if s.release.valid then
    alias e: t[s.release.id] do
      if e.state = LIVE & e.key = s.release.key then
        e.state := DRAINING;
        o.accepted := true;
      end;
    end;
  end;

  for p: pair_t do
    if s.misses[p].valid then
      found := false;
      for e: id_t do
        if !found & live_under(t, e, s.misses[p].key) then
          found := true;
          o.status[p] := MERGED;
          o.id[p] := e;
        end;
      end;
      for e: id_t do
        if !found & t[e].state = FREE then
          found := true;
          o.status[p] := NEW;
          o.id[p] := e;
          t[e].state := LIVE;
          t[e].key := s.misses[p].key;
          t[e].requested := false;
        end;
      end;
      if !found then
        o.status[p] := FULL;
      end;
    end;
  end;
end;

-- FIRST CYCLE

procedure first_cycle(var s: stage_t; miss_valid: pair_flags_t; miss_key: pair_keys_t;
                      release_valid: boolean; release_id: id_t; release_key: key_t);
begin
  clear_stage(s);

  if release_valid then
    s.release.valid := true;
    s.release.id := release_id;
    s.release.key := release_key;
    s.release.match := live_under(table, release_id, release_key);
  end;

  for p: pair_t do
    if miss_valid[p] then
      s.misses[p].valid := true;
      s.misses[p].key := miss_key[p];
      for e: id_t do
        s.misses[p].match[e] := live_under(table, e, miss_key[p]);
      end;
    end;
  end;
end;

-- SECOND CYCLE

procedure second_cycle(var r: result_t; var o: outcome_t);
var live: array [id_t] of boolean;
    taken: array [id_t] of boolean;
    found: boolean;
begin
  clear_result(r);
  undefine o;
  for e: id_t do
    taken[e] := false;
  end;

  -- release, with what the previous cycle changed
  o.accepted := stage.release.valid & stage.release.match;
  if stage.release.valid then
    if previous.released & previous.release_id = stage.release.id then
      o.accepted := false;
    end;
    for q: pair_t do
      if previous.allocations[q].valid & previous.allocations[q].id = stage.release.id &
         previous.allocations[q].key = stage.release.key then
        o.accepted := true;
      end;
    end;
  end;
  if o.accepted then
    r.released := true;
    r.release_id := stage.release.id;
  end;

  -- misses in pair order
  for p: pair_t do
    alias m: stage.misses[p] do
      if m.valid then

        -- Registered match, then the changes made since in table order:
        -- the previous cycle's release and allocations, this cycle's
        -- release and the allocations of the pairs ahead.
        for e: id_t do
          live[e] := m.match[e];
          if previous.released & previous.release_id = e then
            live[e] := false;
          end;
          for q: pair_t do
            if previous.allocations[q].valid & previous.allocations[q].id = e &
               previous.allocations[q].key = m.key then
              live[e] := true;
            end;
          end;
          if r.released & r.release_id = e then
            live[e] := false;
          end;
          for q: pair_t do
            if q < p & r.allocations[q].valid & r.allocations[q].id = e &
               r.allocations[q].key = m.key then
              live[e] := true;
            end;
          end;
        end;

        found := false;
        for e: id_t do
          if !found & live[e] then
            found := true;
            o.status[p] := MERGED;
            o.id[p] := e;
          end;
        end;

        -- lowest free entry as the table stands now
        for e: id_t do
          if !found & table[e].state = FREE & !taken[e] then
            found := true;
            taken[e] := true;
            o.status[p] := NEW;
            o.id[p] := e;
            r.allocations[p].valid := true;
            r.allocations[p].id := e;
            r.allocations[p].key := m.key;
          end;
        end;

        if !found then
          o.status[p] := FULL;
        end;
      end;
    end;
  end;
end;

procedure apply(r: result_t);
begin
  if r.released then
    table[r.release_id].state := DRAINING;
  end;
  for p: pair_t do
    if r.allocations[p].valid then
      alias e: table[r.allocations[p].id] do
        e.state := LIVE;
        e.key := r.allocations[p].key;
        e.requested := false;
      end;
    end;
  end;
end;

-- CLOCK

ruleset v0: boolean; k0: key_t; v1: boolean; k1: key_t;
        vr: boolean; rid: id_t; rk: key_t do
  rule "clock edge"
  var incoming: stage_t;
      result: result_t;
      pipelined: outcome_t;
      expected: outcome_t;
      valid: pair_flags_t;
      keys: pair_keys_t;
  begin
    valid[0] := v0;
    keys[0] := k0;
    valid[1] := v1;
    keys[1] := k1;
    -- Both cycles see the table as it was before this edge writes it.
    first_cycle(incoming, valid, keys, vr, rid, rk);
    second_cycle(result, pipelined);
    sequential(stage, reference, expected);

    -- compare with the reference
    assert pipelined.accepted = expected.accepted "release outcome differs";
    for p: pair_t do
      if stage.misses[p].valid then
        assert pipelined.status[p] = expected.status[p] "miss status differs";
        if expected.status[p] != FULL then
          assert pipelined.id[p] = expected.id[p] "merge id differs";
        end;
        if pipelined.status[p] = MERGED then
          assert table[pipelined.id[p]].state != DRAINING &
                 !(result.released & result.release_id = pipelined.id[p])
            "miss folded into a released entry";
        end;
      end;
    end;

    apply(result);
    previous := result;
    stage := incoming;
  end;
end;

-- SLICES AND CONTROL PLANE

-- The last slice reports the entry drained, at any time after the release
-- and once its request word has left the queue.
ruleset e: id_t do
  rule "entry drained"
    table[e].state = DRAINING & table[e].requested
  ==>
  begin
    undefine table[e];
    table[e].state := FREE;
    undefine reference[e];
    reference[e].state := FREE;
  end;
end;

ruleset e: id_t do
  rule "request word taken"
    table[e].state != FREE & !table[e].requested
  ==>
  begin
    table[e].requested := true;
    reference[e].requested := true;
  end;
end;

startstate
begin
  undefine table;
  undefine reference;
  for e: id_t do
    table[e].state := FREE;
    reference[e].state := FREE;
  end;
  clear_stage(stage);
  clear_result(previous);
end;

-- PROPERTIES

invariant "table equals the reference"
  forall e: id_t do
    table[e].state = reference[e].state &
    (table[e].state != FREE ->
      (table[e].key = reference[e].key & table[e].requested = reference[e].requested))
  end;

invariant "no two live entries share a key"
  forall a: id_t do forall b: id_t do
    (a != b & table[a].state = LIVE & table[b].state = LIVE) -> table[a].key != table[b].key
  end end;

-- SCENARIOS REACHED

cover "release and a miss on its key in one cycle"
  stage.release.valid & stage.release.match &
  exists p: pair_t do stage.misses[p].valid & stage.misses[p].key = stage.release.key end;

cover "miss on a key released in the previous cycle"
  previous.released &
  exists p: pair_t do
    stage.misses[p].valid & stage.misses[p].match[previous.release_id]
  end;

cover "miss on a key allocated in the previous cycle"
  exists p: pair_t do exists q: pair_t do
    stage.misses[p].valid & previous.allocations[q].valid &
    stage.misses[p].key = previous.allocations[q].key
  end end;

cover "both pairs miss one key in one cycle"
  stage.misses[0].valid & stage.misses[1].valid & stage.misses[0].key = stage.misses[1].key &
  forall e: id_t do !stage.misses[0].match[e] end;

cover "release repeated in the next cycle"
  previous.released & stage.release.valid & stage.release.id = previous.release_id;

cover "release of an entry allocated in the previous cycle"
  stage.release.valid &
  exists q: pair_t do
    previous.allocations[q].valid & previous.allocations[q].id = stage.release.id &
    previous.allocations[q].key = stage.release.key
  end;

cover "table full"
  stage.misses[1].valid &
  forall e: id_t do table[e].state != FREE end;
