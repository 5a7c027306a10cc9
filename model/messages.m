-- SIZES

const
  SLICES: 2;                          -- two pairs of one slice each
  ENTRIES: 2;
  KEYS: 2;
  PACKETS: 2;                         -- handles in slice 0, slice 1 has one
  LIST_SLOTS: 3;                      -- one list of two packets, or one of one
  QUEUE_WORDS: 3;                     -- ENTRIES + 1
  MISS_WORDS: 3;                      -- two misses and a scan result
  PATH_WORDS: 4;                      -- two replies and two releases
  HOST_WORDS: 2;
  LATE_MISSES: 1;

type
  slice_t: 0 .. SLICES - 1;
  id_t: 0 .. ENTRIES - 1;
  key_t: scalarset(KEYS);
  packet_t: scalarset(PACKETS);

  packet_state_t: enum { UNUSED, IDLE, PENDING, PARKED, ANSWERED, DROPPED };
  entry_state_t: enum { FREE, LIVE, DRAINING };
  miss_kind_t: enum { MISS, EXPIRED, IN_FORCE };
  path_kind_t: enum { REPLY_NEW, REPLY_MERGED, REPLY_FULL, RELEASE };
  request_kind_t: enum { RESOLVE, NOTICE };
  host_state_t: enum { TO_WRITE, TO_RELEASE };
  scan_state_t: enum { SCAN_IDLE, SCAN_ISSUED, SCAN_RETURNING };

  packet_record_t: record
    state: packet_state_t;
    key: key_t;
  end;

  miss_word_t: record
    kind: miss_kind_t;
    key: key_t;
  end;

  path_word_t: record
    kind: path_kind_t;
    id: id_t;
    key: key_t;
  end;

  list_t: record
    packets: array [0 .. PACKETS - 1] of packet_t;
    count: 0 .. PACKETS;
  end;

  drain_t: record
    id: id_t;
    key: key_t;
  end;

  slice_record_t: record
    packets: array [packet_t] of packet_record_t;
    pending: array [0 .. PACKETS - 1] of packet_t;
    pending_count: 0 .. PACKETS;
    misses: array [0 .. MISS_WORDS - 1] of miss_word_t;
    miss_count: 0 .. MISS_WORDS;
    path: array [0 .. PATH_WORDS - 1] of path_word_t;
    path_count: 0 .. PATH_WORDS;
    lists: array [id_t] of list_t;
    slots: 0 .. LIST_SLOTS;
    drains: array [0 .. ENTRIES - 1] of drain_t;
    drain_count: 0 .. ENTRIES;
  end;

  entry_t: record
    state: entry_state_t;
    key: key_t;
    requested: boolean;               -- its request word has left the queue
    drained: array [slice_t] of boolean;
  end;

  request_word_t: record
    kind: request_kind_t;
    id: id_t;
    key: key_t;
  end;

  host_record_t: record
    state: host_state_t;
    id: id_t;
    key: key_t;
    before_reset: boolean;
  end;

  kept_release_t: record
    valid: boolean;
    id: id_t;
    key: key_t;
  end;

var
  slices: array [slice_t] of slice_record_t;
  entries: array [id_t] of entry_t;
  queue: array [0 .. QUEUE_WORDS - 1] of request_word_t;
  queue_count: 0 .. QUEUE_WORDS;
  host: array [0 .. HOST_WORDS - 1] of host_record_t;
  host_count: 0 .. HOST_WORDS;
  kept: kept_release_t;               -- a RELEASE the control plane will send again
  installed: array [key_t] of boolean;
  scan: scan_state_t;
  disturbance_left: boolean;          -- one core reset or one repeated RELEASE a run
  late_misses_left: 0 .. LATE_MISSES;

-- Rumur runs the body of a for loop whose range is empty, so every loop
-- below covers a fixed range and tests the count inside.

-- SLICE HELPERS

function draining_in(s: slice_t; id: id_t): boolean;
begin
  for i := 0 to ENTRIES - 1 do
    if i < slices[s].drain_count & slices[s].drains[i].id = id then
      return true;
    end;
  end;
  return false;
end;

procedure answer(s: slice_t; p: packet_t);
begin
  alias state: slices[s].packets[p].state do
    assert state = IDLE | state = PENDING | state = PARKED "second answer for one handle";
    state := ANSWERED;
  end;
end;

-- A lookup can hit only on an installed key. It may still miss on one,
-- because it read the old path or an expired record, but only a bounded
-- number of times, so that the repeated misses do not dominate the states.
procedure lookup(s: slice_t; p: packet_t; key: key_t; hit: boolean);
begin
  assert slices[s].packets[p].key = key "lookup under another key";

  if installed[key] & (hit | late_misses_left = 0) then
    answer(s, p);
    return;
  end;
  if installed[key] then
    late_misses_left := late_misses_left - 1;
  end;

  assert slices[s].pending_count < PACKETS "pending queue overflow";
  assert slices[s].miss_count < MISS_WORDS "miss channel overflow";
  slices[s].pending[slices[s].pending_count] := p;
  slices[s].pending_count := slices[s].pending_count + 1;
  slices[s].misses[slices[s].miss_count].kind := MISS;
  slices[s].misses[slices[s].miss_count].key := key;
  slices[s].miss_count := slices[s].miss_count + 1;
  slices[s].packets[p].state := PENDING;
end;

-- TABLE HELPERS

procedure push_path(s: slice_t; w: path_word_t);
begin
  assert slices[s].path_count < PATH_WORDS "reply path overflow";
  slices[s].path[slices[s].path_count] := w;
  slices[s].path_count := slices[s].path_count + 1;
end;

procedure reply(s: slice_t; kind: path_kind_t; id: id_t);
var w: path_word_t;
begin
  undefine w;
  w.kind := kind;
  if kind != REPLY_FULL then
    w.id := id;
  end;
  push_path(s, w);
end;

procedure push_request(w: request_word_t);
begin
  assert queue_count < QUEUE_WORDS "request queue overflow";
  queue[queue_count] := w;
  queue_count := queue_count + 1;
end;

procedure miss(s: slice_t; key: key_t);
var id: id_t;
    found: boolean;
    w: request_word_t;
begin
  -- fold
  found := false;
  for e: id_t do
    if !found & entries[e].state = LIVE & entries[e].key = key then
      found := true;
      id := e;
    end;
  end;
  if found then
    reply(s, REPLY_MERGED, id);
    return;
  end;

  -- allocate lowest free
  for e: id_t do
    if !found & entries[e].state = FREE then
      found := true;
      id := e;
    end;
  end;
  if !found then
    reply(s, REPLY_FULL, 0);
    return;
  end;

  for t: slice_t do
    assert slices[t].lists[id].count = 0 & !draining_in(t, id)
      "merge id reused while a slice holds its packets";
  end;
  entries[id].state := LIVE;
  entries[id].key := key;
  entries[id].requested := false;
  undefine entries[id].drained;
  w.kind := RESOLVE;
  w.id := id;
  w.key := key;
  push_request(w);
  reply(s, REPLY_NEW, id);
end;

procedure release(id: id_t; key: key_t; repeated: boolean; before_reset: boolean);
var w: path_word_t;
begin
  alias e: entries[id] do
    cover "old release finds its id live under another key"
      before_reset & e.state = LIVE & e.key != key;
    cover "old release accepted" before_reset & e.state = LIVE & e.key = key;
    cover "repeated release accepted" repeated & e.state = LIVE & e.key = key;
    cover "release accepted ahead of its request word"
      e.state = LIVE & e.key = key & !e.requested;
    if e.state = LIVE & e.key = key then
      e.state := DRAINING;
      w.kind := RELEASE;
      w.id := id;
      w.key := key;
      for t: slice_t do
        e.drained[t] := false;
        push_path(t, w);
      end;
    end;
  end;
end;

-- An entry whose request word is still queued stays draining, so the queue
-- never holds two words of one entry.
procedure free_if_done(id: id_t);
var all: boolean;
begin
  alias e: entries[id] do
    all := e.requested;
    for t: slice_t do
      all := all & e.drained[t];
    end;
    if all then
      undefine e;
      e.state := FREE;
    end;
  end;
end;

procedure drained(s: slice_t; id: id_t);
begin
  assert entries[id].state = DRAINING & !entries[id].drained[s] "drained report not expected";
  entries[id].drained[s] := true;
  free_if_done(id);
end;

-- LOOKUP

-- A new lookup that reads the old path is one that came before the write,
-- so only repeated lookups take the late misses.
ruleset s: slice_t; p: packet_t; k: key_t do
  rule "pipe presents a lookup"
    slices[s].packets[p].state = IDLE
  ==>
  begin
    slices[s].packets[p].key := k;
    lookup(s, p, k, true);
  end;
end;

-- SLICE REPLY PATH

ruleset s: slice_t do
  rule "slice takes a merge reply or release"
    slices[s].path_count > 0
  ==>
  var w: path_word_t;
      p: packet_t;
      need: 0 .. 2;
  begin
    w := slices[s].path[0];
    for i := 0 to PATH_WORDS - 2 do
      if i + 1 < slices[s].path_count then
        slices[s].path[i] := slices[s].path[i + 1];
      else
        undefine slices[s].path[i];
      end;
    end;
    undefine slices[s].path[PATH_WORDS - 1];
    slices[s].path_count := slices[s].path_count - 1;

    if w.kind = RELEASE then
      assert !draining_in(s, w.id) "release of an id the slice is still draining";
      assert slices[s].drain_count < ENTRIES "release queue overflow";
      slices[s].drains[slices[s].drain_count].id := w.id;
      slices[s].drains[slices[s].drain_count].key := w.key;
      slices[s].drain_count := slices[s].drain_count + 1;
    else
      assert slices[s].pending_count > 0 "merge reply with no pending miss";
      p := slices[s].pending[0];
      for i := 0 to PACKETS - 2 do
        if i + 1 < slices[s].pending_count then
          slices[s].pending[i] := slices[s].pending[i + 1];
        else
          undefine slices[s].pending[i];
        end;
      end;
      undefine slices[s].pending[PACKETS - 1];
      slices[s].pending_count := slices[s].pending_count - 1;

      if w.kind = REPLY_FULL then
        cover "miss answered unparked on a full table" true;
        answer(s, p);
      else
        assert !draining_in(s, w.id) "reply parks on a list already released";
        assert entries[w.id].state != FREE & entries[w.id].key = slices[s].packets[p].key
          "packet parked under another key";
        if slices[s].lists[w.id].count = 0 then
          need := 2;
        else
          need := 1;
        end;
        if LIST_SLOTS - slices[s].slots < need then
          cover "miss answered unparked on a full list memory" true;
          answer(s, p);
        else
          alias l: slices[s].lists[w.id] do
            l.packets[l.count] := p;
            l.count := l.count + 1;
          end;
          slices[s].slots := slices[s].slots + need;
          slices[s].packets[p].state := PARKED;
        end;
      end;
    end;
  end;
end;

-- SLICE DRAIN

ruleset s: slice_t; hit: boolean do
  rule "slice repeats a parked lookup"
    slices[s].drain_count > 0
  ==>
  var id: id_t;
      key: key_t;
      p: packet_t;
  begin
    id := slices[s].drains[0].id;
    key := slices[s].drains[0].key;

    alias l: slices[s].lists[id] do
      if l.count > 0 then
        p := l.packets[0];
        for i := 0 to PACKETS - 2 do
          if i + 1 < l.count then
            l.packets[i] := l.packets[i + 1];
          else
            undefine l.packets[i];
          end;
        end;
        undefine l.packets[PACKETS - 1];
        l.count := l.count - 1;
        slices[s].slots := slices[s].slots - 1;
        if l.count = 0 then
          slices[s].slots := slices[s].slots - 1;
        end;
        lookup(s, p, key, hit);
      end;

      -- last packet sent, or no list at all
      if l.count = 0 then
        drained(s, id);
        for i := 0 to ENTRIES - 2 do
          if i + 1 < slices[s].drain_count then
            slices[s].drains[i] := slices[s].drains[i + 1];
          else
            undefine slices[s].drains[i];
          end;
        end;
        undefine slices[s].drains[ENTRIES - 1];
        slices[s].drain_count := slices[s].drain_count - 1;
      end;
    end;
  end;
end;

-- SLICE 0 SCAN RESULT

-- The result may take any place in the send queue, because it has priority
-- over misses that have not yet left the slice.
ruleset place: 0 .. MISS_WORDS - 1; expired: boolean do
  rule "slice 0 answers a scan slot"
    scan = SCAN_ISSUED & place <= slices[0].miss_count & slices[0].miss_count < MISS_WORDS
  ==>
  begin
    for i := MISS_WORDS - 1 to 1 by -1 do
      if i > place & i <= slices[0].miss_count then
        slices[0].misses[i] := slices[0].misses[i - 1];
      end;
    end;
    undefine slices[0].misses[place];
    if expired then
      slices[0].misses[place].kind := EXPIRED;
    else
      slices[0].misses[place].kind := IN_FORCE;
    end;
    slices[0].miss_count := slices[0].miss_count + 1;
    scan := SCAN_RETURNING;
  end;
end;

-- MERGE TABLE

ruleset s: slice_t do
  rule "table takes a miss channel word"
    slices[s].miss_count > 0
  ==>
  var w: miss_word_t;
      notice: request_word_t;
  begin
    w := slices[s].misses[0];
    for i := 0 to MISS_WORDS - 2 do
      if i + 1 < slices[s].miss_count then
        slices[s].misses[i] := slices[s].misses[i + 1];
      else
        undefine slices[s].misses[i];
      end;
    end;
    undefine slices[s].misses[MISS_WORDS - 1];
    slices[s].miss_count := slices[s].miss_count - 1;

    if w.kind = MISS then
      miss(s, w.key);
    else
      assert s = 0 & scan = SCAN_RETURNING "scan result with no slot outstanding";
      if w.kind = EXPIRED then
        undefine notice;
        notice.kind := NOTICE;
        push_request(notice);
      end;
      scan := SCAN_IDLE;
    end;
  end;
end;

-- TTL SCANNER

rule "scanner issues a slot"
  scan = SCAN_IDLE &
  !exists i: 0 .. QUEUE_WORDS - 1 do i < queue_count & queue[i].kind = NOTICE end
==>
begin
  scan := SCAN_ISSUED;
end;

-- CONTROL PLANE

rule "control plane takes a request word"
  queue_count > 0 & host_count < HOST_WORDS
==>
var w: request_word_t;
begin
  w := queue[0];
  for i := 0 to QUEUE_WORDS - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE_WORDS - 1];
  queue_count := queue_count - 1;

  if w.kind = RESOLVE then
    entries[w.id].requested := true;
    if entries[w.id].state = DRAINING then
      free_if_done(w.id);
    end;
    host[host_count].state := TO_WRITE;
    host[host_count].id := w.id;
    host[host_count].key := w.key;
    host[host_count].before_reset := false;
    host_count := host_count + 1;
  end;
end;

procedure host_forget(n: 0 .. HOST_WORDS - 1);
begin
  for j := 0 to HOST_WORDS - 2 do
    if j >= n then
      if j + 1 < host_count then
        host[j] := host[j + 1];
      else
        undefine host[j];
      end;
    end;
  end;
  undefine host[HOST_WORDS - 1];
  host_count := host_count - 1;
end;

ruleset n: 0 .. HOST_WORDS - 1 do
  rule "control plane writes the key"
    n < host_count & host[n].state = TO_WRITE
  ==>
  begin
    installed[host[n].key] := true;
    host[n].state := TO_RELEASE;
  end;
end;

ruleset n: 0 .. HOST_WORDS - 1; keep: boolean do
  rule "control plane releases"
    n < host_count & host[n].state = TO_RELEASE & (!keep | disturbance_left)
  ==>
  begin
    release(host[n].id, host[n].key, false, host[n].before_reset);
    if keep then
      kept.valid := true;
      kept.id := host[n].id;
      kept.key := host[n].key;
      disturbance_left := false;
    end;
    host_forget(n);
  end;
end;

rule "control plane repeats a release"
  kept.valid
==>
begin
  release(kept.id, kept.key, true, false);
  undefine kept;
  kept.valid := false;
end;

-- CORE RESET

procedure clear_engine();
begin
  for s: slice_t do
    undefine slices[s].pending;
    undefine slices[s].misses;
    undefine slices[s].path;
    undefine slices[s].lists;
    undefine slices[s].drains;
    slices[s].pending_count := 0;
    slices[s].miss_count := 0;
    slices[s].path_count := 0;
    for id: id_t do
      slices[s].lists[id].count := 0;
    end;
    slices[s].slots := 0;
    slices[s].drain_count := 0;
  end;
  undefine entries;
  for id: id_t do
    entries[id].state := FREE;
  end;
  undefine queue;
  queue_count := 0;
  for k: key_t do
    installed[k] := false;
  end;
  scan := SCAN_IDLE;
end;

-- The control plane is outside the reset, so its records survive and its
-- releases arrive late. The level 0 clear leaves no key installed.
rule "core reset"
  disturbance_left
==>
begin
  for s: slice_t do
    for p: packet_t do
      if slices[s].packets[p].state = PENDING | slices[s].packets[p].state = PARKED then
        slices[s].packets[p].state := DROPPED;
      end;
    end;
  end;
  for n: 0 .. HOST_WORDS - 1 do
    if n < host_count then
      host[n].before_reset := true;
    end;
  end;
  clear_engine();
  disturbance_left := false;
end;

-- START

startstate
var first: boolean;
begin
  undefine slices;
  for s: slice_t do
    first := true;
    for p: packet_t do
      if s = 1 & first then
        slices[s].packets[p].state := UNUSED;
      else
        slices[s].packets[p].state := IDLE;
      end;
      first := false;
    end;
  end;
  clear_engine();
  undefine host;
  host_count := 0;
  undefine kept;
  kept.valid := false;
  disturbance_left := true;
  late_misses_left := LATE_MISSES;
end;

-- OWNERSHIP

invariant "parked packets match the key of their merge id"
  forall s: slice_t do forall id: id_t do forall i: 0 .. PACKETS - 1 do
    i < slices[s].lists[id].count ->
      (entries[id].state != FREE &
       entries[id].key = slices[s].packets[slices[s].lists[id].packets[i]].key)
  end end end;

invariant "a free merge id has no packets in any slice"
  forall id: id_t do
    entries[id].state = FREE ->
      forall s: slice_t do slices[s].lists[id].count = 0 & !draining_in(s, id) end
  end;

invariant "no two live entries share a key"
  forall a: id_t do forall b: id_t do
    (a != b & entries[a].state = LIVE & entries[b].state = LIVE) -> entries[a].key != entries[b].key
  end end;

invariant "packet bookkeeping"
  forall s: slice_t do forall p: packet_t do
    (slices[s].packets[p].state = PENDING ->
      exists i: 0 .. PACKETS - 1 do
        i < slices[s].pending_count & slices[s].pending[i] = p
      end)
    &
    (slices[s].packets[p].state = PARKED ->
      exists id: id_t do exists i: 0 .. PACKETS - 1 do
        i < slices[s].lists[id].count & slices[s].lists[id].packets[i] = p
      end end)
  end end;

-- DEADLOCK

function waiting(): boolean;
begin
  return exists s: slice_t do exists p: packet_t do
    slices[s].packets[p].state = PENDING | slices[s].packets[p].state = PARKED
  end end;
end;

function quiet(): boolean;
begin
  for s: slice_t do
    if slices[s].miss_count > 0 | slices[s].path_count > 0 |
       slices[s].drain_count > 0 then
      return false;
    end;
  end;
  return queue_count = 0 & host_count = 0 & scan != SCAN_RETURNING;
end;

invariant "nothing waits once every message has been handled"
  quiet() -> !waiting();

-- SCENARIOS REACHED

cover "two packets on one list"
  exists s: slice_t do exists id: id_t do slices[s].lists[id].count = 2 end end;

cover "both slices hold packets of one merge id"
  exists id: id_t do slices[0].lists[id].count > 0 & slices[1].lists[id].count > 0 end;

cover "expiry notice queued behind both resolutions"
  queue_count = QUEUE_WORDS;

cover "slice drains while a reply waits behind"
  exists s: slice_t do
    slices[s].drain_count > 0 &
    exists i: 0 .. PATH_WORDS - 1 do i < slices[s].path_count & slices[s].path[i].kind != RELEASE end
  end;
