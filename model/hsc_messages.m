-- Sargasso-HSC message model

const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  SLOT_COUNT: 1;
  ENTRY_COUNT: 4;
  KEPT_COUNT: 1;
  REQUESTER_COUNT: 3;
  VALUE_COUNT: 3;
  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  BUFFER_DEPTH: 2;
  VICTIM_DEPTH: 2;

  -- Each switch selects the rule of the plan (false) or the rule that replaced it (true).
  EVICT_AT_BUSY_STAGE: true;
  VICTIM_REFRESH: true;
  VICTIM_RESERVE: true;
  PARK_ON_HIT: true;

type
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Way: 0..WAY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  Kind: enum { Request, Response, Victim };
  Phase: enum { Free, Issue, Parked, Waiting, Ready, Active };

  EntryRecord: record
    phase: Phase;
    kind: Kind;
    line: Line;
    next: Entry;
    result: Value;
    active: Entry;
    target: Entry;
    probed: boolean;
    acking: boolean;
    stale: boolean;
    ahead: 0..REQUESTER_COUNT;
  end;

  WayRecord: record
    valid: boolean;
    line: Line;
    head: Entry;
    tail: Entry;
    rewrite: boolean;
  end;

  SlotRecord: record
    valid: boolean;
    line: Line;
    value: Value;
  end;

  VictimRecord: record
    line: Line;
    value: Value;
    stale: boolean;
  end;

  UpdateRecord: record
    line: Line;
    value: Value;
  end;

  ResponseRecord: record
    line: Line;
    target: Entry;
  end;

var
  entries: array [Entry] of EntryRecord;
  ways: array [Way] of WayRecord;
  park_head: Entry;
  park_tail: Entry;

  request_queue: array [0..REQUEST_DEPTH-1] of Line;
  request_count: 0..REQUEST_DEPTH;
  response_queue: array [0..RESPONSE_DEPTH-1] of ResponseRecord;
  response_count: 0..RESPONSE_DEPTH;
  dispatch_queue: array [0..ENTRY_COUNT-1] of Entry;
  dispatch_count: 0..ENTRY_COUNT;
  outstanding: 0..REQUESTER_COUNT;

  slots: array [Slot] of SlotRecord;
  recent: Slot;
  write_buffer: array [0..BUFFER_DEPTH-1] of UpdateRecord;
  buffer_count: 0..BUFFER_DEPTH;
  victim_queue: array [0..VICTIM_DEPTH-1] of VictimRecord;
  victim_count: 0..VICTIM_DEPTH;

  -- last directory entry written for each line
  truth: array [Line] of Value;


-- table entries

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].phase := Free;
end;

function free_count(): 0..ENTRY_COUNT;
var count: 0..ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if entries[e].phase = Free then
      count := count + 1;
    endif;
  end;
  return count;
end;

function pending_request(e: Entry; l: Line): boolean;
begin
  return entries[e].phase != Free & entries[e].phase != Active
       & entries[e].kind = Request & entries[e].line = l;
end;

function pending_victim(e: Entry; l: Line): boolean;
begin
  return (entries[e].phase = Issue | entries[e].phase = Parked)
       & entries[e].kind = Victim & entries[e].line = l;
end;


-- state-cache set

function find_way(l: Line): 0..WAY_COUNT;
begin
  for w: Way do
    if ways[w].valid then
      if ways[w].line = l then
        return w;
      endif;
    endif;
  end;
  return WAY_COUNT;
end;

function free_way(): 0..WAY_COUNT;
begin
  for w: Way do
    if !ways[w].valid then
      return w;
    endif;
  end;
  return WAY_COUNT;
end;

function find_head(t: Entry): 0..WAY_COUNT;
begin
  for w: Way do
    if ways[w].valid then
      if ways[w].head = t then
        return w;
      endif;
    endif;
  end;
  return WAY_COUNT;
end;

procedure clear_way(w: Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;


-- queues

procedure push_dispatch(e: Entry);
begin
  entries[e].phase := Ready;
  dispatch_queue[dispatch_count] := e;
  dispatch_count := dispatch_count + 1;
end;

procedure pop_dispatch();
begin
  for i := 0 to ENTRY_COUNT-1 do
    if i + 1 < dispatch_count then
      dispatch_queue[i] := dispatch_queue[i+1];
    endif;
  end;
  dispatch_count := dispatch_count - 1;
  undefine dispatch_queue[dispatch_count];
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH-1 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i+1];
    endif;
  end;
  request_count := request_count - 1;
  undefine request_queue[request_count];
end;

procedure pop_response();
begin
  for i := 0 to RESPONSE_DEPTH-1 do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i+1];
    endif;
  end;
  response_count := response_count - 1;
  undefine response_queue[response_count];
end;

procedure pop_victim();
begin
  for i := 0 to VICTIM_DEPTH-1 do
    if i + 1 < victim_count then
      victim_queue[i] := victim_queue[i+1];
    endif;
  end;
  victim_count := victim_count - 1;
  undefine victim_queue[victim_count];
end;

procedure pop_update();
begin
  for i := 0 to BUFFER_DEPTH-1 do
    if i + 1 < buffer_count then
      write_buffer[i] := write_buffer[i+1];
    endif;
  end;
  buffer_count := buffer_count - 1;
  undefine write_buffer[buffer_count];
end;


-- directory lookup

-- Take the newest buffered update, then the bank, then the one victim of the
-- line that no later eviction has superseded.
function lookup(l: Line): Value;
var found: Value;
var seen: boolean;
begin
  seen := false;
  found := 0;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < buffer_count then
      if write_buffer[i].line = l then
        found := write_buffer[i].value;
        seen := true;
      endif;
    endif;
  end;
  if seen then
    return found;
  endif;

  for s: Slot do
    if slots[s].valid then
      if slots[s].line = l then
        return slots[s].value;
      endif;
    endif;
  end;

  for i := 0 to VICTIM_DEPTH-1 do
    if i < victim_count then
      if victim_queue[i].line = l & !victim_queue[i].stale then
        return victim_queue[i].value;
      endif;
    endif;
  end;
  for e: Entry do
    if pending_victim(e, l) then
      if !entries[e].stale then
        return entries[e].result;
      endif;
    endif;
  end;
  return 0;
end;


-- busy stage

procedure park(e: Entry);
begin
  entries[e].phase := Parked;
  undefine entries[e].next;
  if isundefined(park_head) then
    park_head := e;
  else
    entries[park_tail].next := e;
  endif;
  park_tail := e;
end;

procedure busy_stage(e: Entry; replay: boolean);
var w: 0..WAY_COUNT;
var f: 0..WAY_COUNT;
var l: Line;
begin
  l := entries[e].line;
  w := find_way(l);
  f := free_way();

  -- response takes the active index
  if entries[e].kind = Response then
    if w < WAY_COUNT then
      entries[e].active := ways[w].head;
    endif;
    push_dispatch(e);
    return;
  endif;

  -- victim overtaken by a later write of its line
  if entries[e].kind = Victim & VICTIM_REFRESH & entries[e].stale then
    free_entry(e);
    return;
  endif;

  -- parked requests of the set go first
  if PARK_ON_HIT & entries[e].kind = Request & !replay & !isundefined(park_head) then
    park(e);
    return;
  endif;

  -- busy line
  if w < WAY_COUNT then
    if entries[e].kind = Request then
      entries[ways[w].tail].next := e;
      ways[w].tail := e;
      entries[e].phase := Waiting;
    elsif EVICT_AT_BUSY_STAGE then
      -- The line went busy after the eviction, so its active transaction
      -- holds the entry and must write it back even on a release.
      ways[w].rewrite := true;
      free_entry(e);
    else
      error "victim meets a busy line";
    endif;
    return;
  endif;

  -- full set or parked requests ahead
  if f = WAY_COUNT | (!replay & !isundefined(park_head)) then
    park(e);
    return;
  endif;

  -- take a way
  ways[f].valid := true;
  ways[f].line := l;
  ways[f].head := e;
  ways[f].tail := e;
  ways[f].rewrite := false;
  if entries[e].kind = Request | VICTIM_REFRESH then
    entries[e].result := lookup(l);
  endif;
  push_dispatch(e);
end;


-- directory write

function drain_ready(): boolean;
var l: Line;
var v: Value;
begin
  l := write_buffer[0].line;
  v := write_buffer[0].value;
  if v = 0 then
    return true;
  endif;
  for s: Slot do
    if !slots[s].valid then
      return true;
    endif;
    if slots[s].line = l then
      return true;
    endif;
  end;
  if !EVICT_AT_BUSY_STAGE & find_way(slots[(recent + 1) % SLOT_COUNT].line) < WAY_COUNT then
    return true;
  endif;
  return victim_count < VICTIM_DEPTH;
end;

procedure supersede(l: Line);
var kept: 0..VICTIM_DEPTH;
begin
  kept := 0;
  for i := 0 to VICTIM_DEPTH-1 do
    if i < victim_count then
      -- delete a queued victim that a later write overtook
      if victim_queue[i].line != l | !VICTIM_REFRESH then
        if victim_queue[i].line = l then
          victim_queue[i].stale := true;
        endif;
        victim_queue[kept] := victim_queue[i];
        kept := kept + 1;
      endif;
    endif;
  end;
  for i := 0 to VICTIM_DEPTH-1 do
    if i >= kept then
      undefine victim_queue[i];
    endif;
  end;
  victim_count := kept;
  for e: Entry do
    if pending_victim(e, l) then
      entries[e].stale := true;
    endif;
  end;
end;

procedure evict(s: Slot);
var m: Line;
var w: 0..WAY_COUNT;
begin
  m := slots[s].line;
  w := find_way(m);
  if !EVICT_AT_BUSY_STAGE & w < WAY_COUNT then
    ways[w].rewrite := true;
    return;
  endif;

  supersede(m);

  victim_queue[victim_count].line := m;
  victim_queue[victim_count].value := slots[s].value;
  victim_queue[victim_count].stale := false;
  victim_count := victim_count + 1;
end;

procedure drain();
var l: Line;
var v: Value;
var target: 0..SLOT_COUNT;
begin
  l := write_buffer[0].line;
  v := write_buffer[0].value;
  pop_update();
  supersede(l);

  -- find the line's slot, else a free one
  target := SLOT_COUNT;
  for s: Slot do
    if slots[s].valid then
      if slots[s].line = l then
        target := s;
      endif;
    endif;
  end;
  if target = SLOT_COUNT & v != 0 then
    for s: Slot do
      if target = SLOT_COUNT & !slots[s].valid then
        target := s;
      endif;
    end;
    if target = SLOT_COUNT then
      target := (recent + 1) % SLOT_COUNT;
      evict(target);
    endif;
  endif;

  if target < SLOT_COUNT then
    if v = 0 then
      undefine slots[target];
      slots[target].valid := false;
    else
      slots[target].valid := true;
      slots[target].line := l;
      slots[target].value := v;
      recent := target;
    endif;
  endif;
end;


-- completion

function completion_ready(t: Entry; update: boolean): boolean;
var w: 0..WAY_COUNT;
begin
  w := find_head(t);
  if w = WAY_COUNT then
    return true;
  endif;
  if update | ways[w].rewrite | (VICTIM_REFRESH & entries[t].kind = Victim) then
    return buffer_count < BUFFER_DEPTH;
  endif;
  return true;
end;

procedure complete(t: Entry; update: boolean; v: Value);
var w: 0..WAY_COUNT;
var n: Entry;
var l: Line;
begin
  l := entries[t].line;
  w := find_head(t);
  if w = WAY_COUNT then
    error "completion of an entry that heads no chain";
  endif;
  assert ways[w].line = l "completion names another line";

  -- write the directory
  if update | ways[w].rewrite | (VICTIM_REFRESH & entries[t].kind = Victim) then
    write_buffer[buffer_count].line := l;
    write_buffer[buffer_count].value := v;
    buffer_count := buffer_count + 1;
    ways[w].rewrite := false;
  endif;
  truth[l] := v;

  -- wake the next waiter or free the way
  if isundefined(entries[t].next) then
    clear_way(w);
  else
    n := entries[t].next;
    ways[w].head := n;
    entries[n].result := v;
    push_dispatch(n);
  endif;

  if entries[t].kind = Request then
    outstanding := outstanding - 1;
  endif;
  free_entry(t);
end;


-- dispatch checks

procedure start_transaction(e: Entry);
var l: Line;
begin
  l := entries[e].line;
  for f: Entry do
    if f != e & entries[f].phase = Active & entries[f].kind != Response then
      assert entries[f].line != l "two transactions active on one line";
    endif;
  end;
  assert entries[e].result = truth[l] "dispatch carries a stale directory entry";

  if entries[e].kind = Request then
    assert entries[e].ahead = 0 "request overtakes an older one to its line";
    for f: Entry do
      if f != e & pending_request(f, l) then
        assert entries[f].ahead > 0 "order count lost";
        entries[f].ahead := entries[f].ahead - 1;
      endif;
    end;
  endif;

  entries[e].phase := Active;
  entries[e].probed := false;
  entries[e].acking := false;
end;

procedure deliver_response(e: Entry);
var t: Entry;
begin
  t := entries[e].target;
  if isundefined(entries[e].active) then
    error "response to an active transaction dispatched as unexpected";
  endif;
  assert entries[e].active = t "response names another transaction";
  assert entries[t].phase = Active & entries[t].acking "response not expected";
  entries[t].acking := false;
  free_entry(e);
end;


-- requesters

ruleset l: Line do
  rule "accept request"
    outstanding < REQUESTER_COUNT & request_count < REQUEST_DEPTH
  ==>
  begin
    request_queue[request_count] := l;
    request_count := request_count + 1;
    outstanding := outstanding + 1;
  end;
end;


-- issue

ruleset e: Entry do
  rule "issue request"
    request_count > 0 & entries[e].phase = Free & free_count() > KEPT_COUNT
  ==>
  var l: Line;
  begin
    l := request_queue[0];
    pop_request();
    entries[e].phase := Issue;
    entries[e].kind := Request;
    entries[e].line := l;
    entries[e].stale := false;
    entries[e].ahead := 0;
    for f: Entry do
      if f != e & pending_request(f, l) then
        entries[e].ahead := entries[e].ahead + 1;
      endif;
    end;
    busy_stage(e, false);
  end;

  rule "issue response"
    response_count > 0 & entries[e].phase = Free
  ==>
  begin
    entries[e].phase := Issue;
    entries[e].kind := Response;
    entries[e].line := response_queue[0].line;
    entries[e].target := response_queue[0].target;
    pop_response();
    busy_stage(e, false);
  end;

  rule "issue victim"
    victim_count > 0 & entries[e].phase = Free
    & (!VICTIM_RESERVE | free_count() > 1)
  ==>
  begin
    entries[e].phase := Issue;
    entries[e].kind := Victim;
    entries[e].line := victim_queue[0].line;
    entries[e].result := victim_queue[0].value;
    entries[e].stale := victim_queue[0].stale;
    pop_victim();
    busy_stage(e, false);
  end;
end;

rule "replay parked"
  !isundefined(park_head) & free_way() < WAY_COUNT
==>
var e: Entry;
begin
  e := park_head;
  if park_head = park_tail then
    undefine park_head;
    undefine park_tail;
  else
    park_head := entries[e].next;
  endif;
  undefine entries[e].next;
  entries[e].phase := Issue;
  busy_stage(e, true);
end;


-- dispatch

rule "dispatch"
  dispatch_count > 0
==>
var e: Entry;
begin
  e := dispatch_queue[0];
  pop_dispatch();
  if entries[e].kind = Response then
    deliver_response(e);
  else
    start_transaction(e);
  endif;
end;


-- handler engines

ruleset t: Entry do
  rule "send probe"
    entries[t].phase = Active & !entries[t].probed & response_count < RESPONSE_DEPTH
  ==>
  begin
    entries[t].probed := true;
    entries[t].acking := true;
    response_queue[response_count].line := entries[t].line;
    response_queue[response_count].target := t;
    response_count := response_count + 1;
  end;

  rule "complete with release"
    entries[t].phase = Active & !entries[t].acking & completion_ready(t, false)
  ==>
  begin
    if entries[t].kind = Victim then
      complete(t, false, 0);
    else
      complete(t, false, truth[entries[t].line]);
    endif;
  end;

  ruleset v: Value do
    rule "complete with update"
      entries[t].phase = Active & !entries[t].acking & completion_ready(t, true)
      & (entries[t].kind != Victim | v = 0)
    ==>
    begin
      complete(t, true, v);
    end;
  end;
end;


-- directory bank

rule "write directory"
  buffer_count > 0 & drain_ready()
==>
begin
  drain();
end;


startstate
begin
  for e: Entry do
    free_entry(e);
  end;
  for w: Way do
    clear_way(w);
  end;
  for s: Slot do
    undefine slots[s];
    slots[s].valid := false;
  end;
  undefine park_head;
  undefine park_tail;
  undefine request_queue;
  undefine response_queue;
  undefine dispatch_queue;
  undefine write_buffer;
  undefine victim_queue;
  request_count := 0;
  response_count := 0;
  dispatch_count := 0;
  buffer_count := 0;
  victim_count := 0;
  outstanding := 0;
  recent := 0;
  for l: Line do
    truth[l] := 0;
  end;
end;


-- properties

invariant "one way per line"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & ways[w1].valid & ways[w2].valid) -> ways[w1].line != ways[w2].line
  end end;

invariant "one transaction per line"
  forall e: Entry do forall f: Entry do
    (e != f & (entries[e].phase = Ready | entries[e].phase = Active)
     & (entries[f].phase = Ready | entries[f].phase = Active))
    -> (entries[e].kind = Response | entries[f].kind = Response
        | entries[e].line != entries[f].line)
  end end;

liveness "every message is dispatched and every transaction completes"
  outstanding = 0 & request_count = 0 & response_count = 0 & victim_count = 0
  & forall e: Entry do entries[e].phase = Free end;
