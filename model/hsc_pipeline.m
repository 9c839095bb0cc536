-- Sargasso-HSC state-cache pipeline model

const
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;

  -- Plan rules that close review findings 1, 2 and 6 (false removes them).
  READ_MERGE: true;
  BUSY_BYPASS: true;
  NEXT_WRITE_THROUGH: true;
  COMPLETION_BYPASS: true;

  -- Rules added to the plan (false gives the plan as first written).
  COMPLETION_AT_BUSY_EDGE: true;
  PARK_ON_HIT: true;
  REPLAY_HOLDS_LIST: true;

type
  Line: scalarset(LINE_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Way: 0..WAY_COUNT-1;
  Value: 0..1;
  Kind: enum { Request, Victim };
  Phase: enum { Free, Pipe, Parked, Waiting, Lookup, Active, Done };
  IssueKind: enum { IssueNone, IssueRequest, IssueVictim, IssueReplay };
  CompletionKind: enum { CompleteNone, Release, Update0, Update1 };
  WriteKind: enum { NoWrite, TakeWrite, AppendWrite, WakeWrite, FreeWrite };

  Word: record
    valid: boolean;
    line: Line;
    head: Entry;
    tail: Entry;
  end;

  Tags: record
    line: Line;
    tail: Entry;
  end;

  Write: record
    kind: WriteKind;
    way: Way;
    word: Word;
  end;

  EntryRecord: record
    phase: Phase;
    kind: Kind;
    line: Line;
    way: Way;
    next: Entry;
    rewrite: boolean;
    result: Value;
    ahead: 0..ENTRY_COUNT;
  end;

  ReadStage: record
    valid: boolean;
    entry: Entry;
    replay: boolean;
    tags: array [Way] of Tags;
  end;

  BusyStage: record
    valid: boolean;
    entry: Entry;
    replay: boolean;
    words: array [Way] of Word;
  end;

  CompletionStage: record
    valid: boolean;
    entry: Entry;
    update: boolean;
    value: Value;
    next: Entry;
    rewrite: boolean;
  end;

var
  macro: array [Way] of Tags;
  way_valid: array [Way] of boolean;
  way_head: array [Way] of Entry;
  write_register: array [Way] of Write;
  completion_register: Write;

  read_stage: ReadStage;
  busy_stage: BusyStage;
  completion1: CompletionStage;
  completion2: CompletionStage;

  entries: array [Entry] of EntryRecord;
  park_head: Entry;
  park_tail: Entry;

  directory: array [Line] of Value;
  victim_pending: array [Line] of boolean;

  -- reference state: set words as decided, line owners, last entry written
  reference: array [Way] of Word;
  owner: array [Line] of Entry;
  truth: array [Line] of Value;


-- words and writes

function invalid_word(): Word;
var w: Word;
begin
  undefine w;
  w.valid := false;
  return w;
end;

function written(w: Word): boolean;
begin
  return !isundefined(w.line) & !isundefined(w.head) & !isundefined(w.tail);
end;

function same_word(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  -- a valid way with a field that was never written matches nothing
  if !written(a) | !written(b) then
    return false;
  endif;
  return a.line = b.line & a.head = b.head & a.tail = b.tail;
end;

function apply(w: Word; x: Write): Word;
var result: Word;
begin
  result := w;
  switch x.kind
  case TakeWrite:
    result := x.word;
  case AppendWrite:
    result.tail := x.word.tail;
  case WakeWrite:
    assert w.valid "head write to a free way";
    result.head := x.word.head;
  case FreeWrite:
    result := invalid_word();
  case NoWrite:
  endswitch;
  return result;
end;

function apply_tags(t: Tags; x: Write): Tags;
var result: Tags;
begin
  result := t;
  switch x.kind
  case TakeWrite:
    result.line := x.word.line;
    result.tail := x.word.tail;
  case AppendWrite:
    result.tail := x.word.tail;
  else
  endswitch;
  return result;
end;

function apply_completion(w: Word; way: Way): Word;
begin
  if completion_register.kind = NoWrite then
    return w;
  endif;
  if completion_register.way != way then
    return w;
  endif;
  return apply(w, completion_register);
end;

-- join a macro word with the valid and head flops of its way
function stored_word(t: Tags; way: Way): Word;
var result: Word;
begin
  result := invalid_word();
  if !way_valid[way] then
    return result;
  endif;
  result.valid := true;
  if !isundefined(way_head[way]) then
    result.head := way_head[way];
  endif;
  if !isundefined(t.line) then
    result.line := t.line;
  endif;
  if !isundefined(t.tail) then
    result.tail := t.tail;
  endif;
  return result;
end;

procedure write_flops(way: Way; x: Write);
begin
  switch x.kind
  case TakeWrite:
    way_valid[way] := true;
    way_head[way] := x.word.head;
  case WakeWrite:
    assert way_valid[way] "head write to a free way";
    way_head[way] := x.word.head;
  case FreeWrite:
    assert way_valid[way] "free of a free way";
    way_valid[way] := false;
  else
  endswitch;
end;

function no_write(): Write;
var x: Write;
begin
  undefine x;
  x.kind := NoWrite;
  return x;
end;


-- table

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].phase := Free;
end;

function pending_request(e: Entry; l: Line): boolean;
begin
  if entries[e].phase = Free | entries[e].phase = Active | entries[e].phase = Done then
    return false;
  endif;
  return entries[e].kind = Request & entries[e].line = l;
end;

function idle(): boolean;
begin
  return !read_stage.valid & !busy_stage.valid & !completion1.valid & !completion2.valid
       & forall e: Entry do entries[e].phase = Free end;
end;


-- issue choices

function issue_allowed(kind: IssueKind; l: Line; e: Entry): boolean;
begin
  switch kind
  case IssueNone:
    return true;
  case IssueRequest:
    return entries[e].phase = Free;
  case IssueVictim:
    return entries[e].phase = Free & directory[l] != 0 & !victim_pending[l];
  case IssueReplay:
    -- one replay at a time, once a way of the set is free
    if isundefined(park_head) then
      return false;
    endif;
    if read_stage.valid then
      if read_stage.replay then
        return false;
      endif;
    endif;
    if busy_stage.valid then
      if busy_stage.replay then
        return false;
      endif;
    endif;
    return e = park_head & exists w: Way do !reference[w].valid end;
  endswitch;
  return false;
end;

function completion_allowed(kind: CompletionKind; t: Entry): boolean;
begin
  if kind = CompleteNone then
    return true;
  endif;
  if entries[t].phase != Active then
    return false;
  endif;
  return entries[t].kind = Request | kind = Update0;
end;


-- clock edge

procedure edge(issue_kind: IssueKind; issue_line: Line; issue_entry: Entry;
               completion_kind: CompletionKind; completion_entry: Entry);
var view: array [Way] of Word;
var busy_write: array [Way] of Write;
var completion_write: Write;
var next_read_stage: ReadStage;
var next_busy_stage: BusyStage;
var next_completion1: CompletionStage;
var next_completion2: CompletionStage;
var tags: Tags;
var e: Entry;
var t: Entry;
var n: Entry;
var l: Line;
var hit: 0..WAY_COUNT;
var free: 0..WAY_COUNT;
var appended_behind: Entry;
var flagged: Entry;
var woken: Entry;
var write_directory: boolean;
var list_busy: boolean;
begin
  for w: Way do
    busy_write[w] := no_write();
  end;
  completion_write := no_write();
  undefine appended_behind;
  undefine flagged;
  undefine woken;

  -- busy stage view
  if busy_stage.valid then
    for w: Way do
      view[w] := busy_stage.words[w];
      if BUSY_BYPASS then
        view[w] := apply(view[w], write_register[w]);
      endif;
      if COMPLETION_BYPASS then
        view[w] := apply_completion(view[w], w);
      endif;
      assert same_word(view[w], reference[w]) "busy stage misses a way update";
    end;
  endif;

  -- busy stage decision
  if busy_stage.valid then
    e := busy_stage.entry;
    l := entries[e].line;
    list_busy := !isundefined(park_head);
    if REPLAY_HOLDS_LIST & read_stage.valid then
      if read_stage.replay then
        list_busy := true;
      endif;
    endif;
    hit := WAY_COUNT;
    free := WAY_COUNT;
    for w: Way do
      if view[w].valid then
        if view[w].line = l then
          hit := w;
        endif;
      elsif free = WAY_COUNT then
        free := w;
      endif;
    end;

    if PARK_ON_HIT & entries[e].kind = Request & !busy_stage.replay & list_busy then
      -- parked requests of the set go first
      entries[e].phase := Parked;
      if isundefined(park_head) then
        park_head := e;
      else
        entries[park_tail].next := e;
      endif;
      park_tail := e;
    elsif hit < WAY_COUNT & entries[e].kind = Request then
      -- append behind the tail
      appended_behind := view[hit].tail;
      busy_write[hit].kind := AppendWrite;
      busy_write[hit].way := hit;
      busy_write[hit].word.tail := e;
      reference[hit].tail := e;
      entries[appended_behind].next := e;
      entries[e].way := hit;
      entries[e].phase := Waiting;
    elsif hit < WAY_COUNT then
      -- drop a victim of a busy line and flag its head to write the directory back
      flagged := view[hit].head;
      entries[flagged].rewrite := true;
      directory[l] := 0;
      victim_pending[l] := false;
      free_entry(e);
    elsif free = WAY_COUNT | (!busy_stage.replay & list_busy) then
      -- park on the set list
      entries[e].phase := Parked;
      if busy_stage.replay & !isundefined(park_head) then
        entries[e].next := park_head;
        park_head := e;
      else
        if isundefined(park_head) then
          park_head := e;
        else
          entries[park_tail].next := e;
        endif;
        park_tail := e;
      endif;
    else
      -- take the lowest free way
      assert isundefined(owner[l]) "two transactions active on one line";
      cover "a take of the last way freed on the edge before, with the other ways busy"
        free = WAY_COUNT-1 & completion_register.kind = FreeWrite & completion_register.way = free;
      owner[l] := e;
      busy_write[free].kind := TakeWrite;
      busy_write[free].way := free;
      busy_write[free].word.valid := true;
      busy_write[free].word.line := l;
      busy_write[free].word.head := e;
      busy_write[free].word.tail := e;
      reference[free] := busy_write[free].word;
      entries[e].way := free;
      entries[e].phase := Lookup;
    endif;
  endif;

  -- completion cycle 2: wake the next waiter or free the way
  if completion2.valid then
    t := completion2.entry;
    l := entries[t].line;
    if isundefined(completion2.next) then
      undefine n;
    else
      n := completion2.next;
    endif;
    if !isundefined(appended_behind) then
      if appended_behind = t then
        -- append and completion of one line in one cycle are merged
        n := busy_write[entries[t].way].word.tail;
      endif;
    endif;
    if isundefined(n) then
      assert isundefined(entries[t].next) "completion misses a waiter";
    else
      assert !isundefined(entries[t].next) "completion wakes a stale waiter";
      assert n = entries[t].next "completion wakes the wrong waiter";
    endif;

    -- write the directory
    write_directory := completion2.update | completion2.rewrite | entries[t].kind = Victim;
    if !isundefined(flagged) then
      if flagged = t then
        write_directory := true;
      endif;
    endif;
    assert write_directory | directory[l] = truth[l] "release leaves a dropped entry unwritten";
    directory[l] := truth[l];

    assert !isundefined(owner[l]) "completion of a transaction that does not own its line";
    assert owner[l] = t "completion of a transaction that does not own its line";
    completion_write.way := entries[t].way;
    if isundefined(n) then
      undefine owner[l];
      reference[entries[t].way] := invalid_word();
      completion_write.kind := FreeWrite;
    else
      owner[l] := n;
      woken := n;
      entries[n].result := truth[l];
      reference[entries[t].way].head := n;
      completion_write.kind := WakeWrite;
      completion_write.word.head := n;
    endif;
    assert busy_write[entries[t].way].kind != TakeWrite "take and completion write one way on one edge";
    free_entry(t);
  endif;

  -- woken message starts at the arbitration stage
  if !isundefined(woken) then
    entries[woken].phase := Lookup;
  endif;

  -- completion cycle 1: read next[t] and the flag, with write-through
  undefine next_completion2;
  next_completion2.valid := false;
  if completion1.valid then
    t := completion1.entry;
    next_completion2 := completion1;
    if isundefined(entries[t].next) then
      undefine next_completion2.next;
    else
      next_completion2.next := entries[t].next;
    endif;
    next_completion2.rewrite := entries[t].rewrite;
    if !NEXT_WRITE_THROUGH & !isundefined(appended_behind) then
      if appended_behind = t then
        undefine next_completion2.next;
      endif;
    endif;
  endif;

  -- completion cycle 0
  undefine next_completion1;
  next_completion1.valid := false;
  if completion_kind != CompleteNone then
    t := completion_entry;
    l := entries[t].line;
    entries[t].phase := Done;
    next_completion1.valid := true;
    next_completion1.entry := t;
    next_completion1.update := completion_kind != Release;
    next_completion1.value := 0;
    if completion_kind = Update1 then
      next_completion1.value := 1;
    endif;
    if completion_kind != Release then
      truth[l] := next_completion1.value;
    endif;
  endif;

  -- read stage: load the read registers with the merge and the flops
  undefine next_busy_stage;
  next_busy_stage.valid := false;
  if read_stage.valid then
    next_busy_stage.valid := true;
    next_busy_stage.entry := read_stage.entry;
    next_busy_stage.replay := read_stage.replay;
    for w: Way do
      tags := read_stage.tags[w];
      if READ_MERGE then
        tags := apply_tags(tags, write_register[w]);
      endif;
      next_busy_stage.words[w] := stored_word(tags, w);
      if !COMPLETION_AT_BUSY_EDGE then
        -- keep the late write visible to the read registers, so only its landing can fail
        next_busy_stage.words[w] := apply_completion(next_busy_stage.words[w], w);
      endif;
    end;
  endif;

  -- issue: sample the way macros before this edge writes them
  undefine next_read_stage;
  next_read_stage.valid := false;
  if issue_kind != IssueNone then
    e := issue_entry;
    next_read_stage.valid := true;
    next_read_stage.entry := e;
    next_read_stage.replay := issue_kind = IssueReplay;
    for w: Way do
      next_read_stage.tags[w] := macro[w];
    end;
    if issue_kind = IssueReplay then
      if park_head = park_tail then
        undefine park_head;
        undefine park_tail;
      else
        park_head := entries[e].next;
      endif;
      undefine entries[e].next;
    else
      entries[e].kind := Request;
      if issue_kind = IssueVictim then
        entries[e].kind := Victim;
        victim_pending[issue_line] := true;
      endif;
      entries[e].line := issue_line;
      entries[e].rewrite := false;
      entries[e].ahead := 0;
      if issue_kind = IssueRequest then
        for f: Entry do
          if f != e & pending_request(f, issue_line) then
            entries[e].ahead := entries[e].ahead + 1;
          endif;
        end;
      endif;
    endif;
    entries[e].phase := Pipe;
  endif;

  -- write the way macros and the write register
  for w: Way do
    macro[w] := apply_tags(macro[w], busy_write[w]);
    write_register[w] := busy_write[w];
  end;

  -- write the valid and head flops
  for w: Way do
    write_flops(w, busy_write[w]);
  end;
  if COMPLETION_AT_BUSY_EDGE then
    if completion_write.kind != NoWrite then
      write_flops(completion_write.way, completion_write);
    endif;
  elsif completion_register.kind != NoWrite then
    -- plan as first written: last edge's wake or free lands after this edge's take
    write_flops(completion_register.way, completion_register);
  endif;
  completion_register := completion_write;

  -- Forget the fields of free ways. The macro keeps a free way's tag and tail,
  -- but nothing may read them, so dropping them keeps stale values out of the
  -- state and turns any use into an error.
  for w: Way do
    if !way_valid[w] then
      undefine macro[w];
      undefine way_head[w];
    endif;
  end;

  read_stage := next_read_stage;
  busy_stage := next_busy_stage;
  completion1 := next_completion1;
  completion2 := next_completion2;
end;


-- arbitration stage: look up the directory and dispatch

procedure dispatch(e: Entry);
var l: Line;
begin
  l := entries[e].line;
  assert !isundefined(owner[l]) "dispatch of a transaction that does not own its line";
  assert owner[l] = e "dispatch of a transaction that does not own its line";
  assert entries[e].result = truth[l] "dispatch carries a stale directory entry";
  if entries[e].kind = Victim then
    victim_pending[l] := false;
  else
    assert entries[e].ahead = 0 "request overtakes an older one to its line";
    for f: Entry do
      if f != e & pending_request(f, l) then
        assert entries[f].ahead > 0 "order count lost";
        entries[f].ahead := entries[f].ahead - 1;
      endif;
    end;
  endif;
  entries[e].phase := Active;
end;


ruleset issue_kind: IssueKind do
ruleset issue_line: Line do
ruleset issue_entry: Entry do
ruleset completion_kind: CompletionKind do
ruleset completion_entry: Entry do
  rule "clock"
    issue_allowed(issue_kind, issue_line, issue_entry)
    & completion_allowed(completion_kind, completion_entry)
  ==>
  var started: array [Entry] of boolean;
  begin
    -- messages that were at the arbitration stage during this cycle
    for e: Entry do
      started[e] := entries[e].phase = Lookup;
      if started[e] & isundefined(entries[e].result) then
        entries[e].result := directory[entries[e].line];
      endif;
    end;

    edge(issue_kind, issue_line, issue_entry, completion_kind, completion_entry);

    for e: Entry do
      if started[e] & entries[e].phase = Lookup then
        dispatch(e);
      endif;
    end;
  end;
end;
end;
end;
end;
end;


startstate
begin
  for w: Way do
    undefine macro[w];
    way_valid[w] := false;
    undefine way_head[w];
    reference[w] := invalid_word();
    write_register[w] := no_write();
  end;
  completion_register := no_write();
  undefine read_stage;
  read_stage.valid := false;
  undefine busy_stage;
  busy_stage.valid := false;
  undefine completion1;
  completion1.valid := false;
  undefine completion2;
  completion2.valid := false;
  for e: Entry do
    free_entry(e);
  end;
  undefine park_head;
  undefine park_tail;
  for l: Line do
    directory[l] := 0;
    truth[l] := 0;
    victim_pending[l] := false;
    undefine owner[l];
  end;
end;


function way_consistent(w: Way): boolean;
var word: Word;
begin
  word := stored_word(macro[w], w);
  if !COMPLETION_AT_BUSY_EDGE then
    word := apply_completion(word, w);
  endif;
  return same_word(word, reference[w]);
end;

invariant "way contents match the decided set"
  forall w: Way do way_consistent(w) end;

liveness "every message is dispatched and every transaction completes"
  idle();
