-- Sargasso-HSC state-cache pipeline model

const
  LINE_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;
  PENDING_DEPTH: 2;

  -- Plan rules that close review findings 1, 2 and 6 (false removes them).
  READ_MERGE: true;
  BUSY_BYPASS: true;
  NEXT_WRITE_THROUGH: true;
  PENDING_VISIBLE: true;

  -- Rules added to the plan (false gives the plan as first written).
  PENDING_ABSORB: true;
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
  WriteKind: enum { NoWrite, WordWrite, HeadWrite, FreeWrite };

  Word: record
    valid: boolean;
    line: Line;
    head: Entry;
    tail: Entry;
  end;

  Write: record
    kind: WriteKind;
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

  Stage: record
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
  macro: array [Way] of Word;
  write_register: array [Way] of Write;
  pending: array [Way] of array [0..PENDING_DEPTH-1] of Write;
  pending_count: array [Way] of 0..PENDING_DEPTH;

  read_stage: Stage;
  busy_stage: Stage;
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

function same_word(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.line = b.line & a.head = b.head & a.tail = b.tail;
end;

function apply(w: Word; x: Write): Word;
var result: Word;
begin
  result := w;
  switch x.kind
  case WordWrite:
    result := x.word;
  case HeadWrite:
    assert w.valid "head write to a free way";
    result.head := x.word.head;
  case FreeWrite:
    result := invalid_word();
  case NoWrite:
  endswitch;
  return result;
end;

function apply_pending(w: Word; way: Way): Word;
var result: Word;
begin
  result := w;
  for i := 0 to PENDING_DEPTH-1 do
    if i < pending_count[way] then
      result := apply(result, pending[way][i]);
    endif;
  end;
  return result;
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

function in_flight(way: Way): 0..2;
var count: 0..2;
begin
  count := 0;
  if completion1.valid then
    if entries[completion1.entry].way = way then
      count := count + 1;
    endif;
  endif;
  if completion2.valid then
    if entries[completion2.entry].way = way then
      count := count + 1;
    endif;
  endif;
  return count;
end;

function idle(): boolean;
begin
  return !read_stage.valid & !busy_stage.valid & !completion1.valid & !completion2.valid
       & forall e: Entry do entries[e].phase = Free end
       & forall w: Way do pending_count[w] = 0 end;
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
var way: Way;
begin
  if kind = CompleteNone then
    return true;
  endif;
  if entries[t].phase != Active then
    return false;
  endif;
  if entries[t].kind = Victim & kind != Update0 then
    return false;
  endif;
  way := entries[t].way;
  return pending_count[way] + in_flight(way) < PENDING_DEPTH;
end;


-- clock edge

procedure edge(issue_kind: IssueKind; issue_line: Line; issue_entry: Entry;
               completion_kind: CompletionKind; completion_entry: Entry);
var view: array [Way] of Word;
var busy_write: array [Way] of Write;
var new_pending: array [Way] of Write;
var next_read_stage: Stage;
var next_busy_stage: Stage;
var next_completion1: CompletionStage;
var next_completion2: CompletionStage;
var drained: array [Way] of Write;
var e: Entry;
var t: Entry;
var n: Entry;
var l: Line;
var hit: 0..WAY_COUNT;
var free: 0..WAY_COUNT;
var appended_behind: Entry;
var merged: boolean;
var flagged: Entry;
var woken: Entry;
var write_directory: boolean;
var list_busy: boolean;
begin
  for w: Way do
    busy_write[w] := no_write();
    new_pending[w] := no_write();
    drained[w] := no_write();
  end;
  undefine appended_behind;
  merged := false;
  undefine flagged;
  undefine woken;

  -- busy stage view
  if busy_stage.valid then
    for w: Way do
      view[w] := busy_stage.words[w];
      if BUSY_BYPASS then
        view[w] := apply(view[w], write_register[w]);
      endif;
      if PENDING_VISIBLE then
        view[w] := apply_pending(view[w], w);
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
      busy_write[hit].kind := WordWrite;
      busy_write[hit].word := view[hit];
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
      -- take a free way
      assert isundefined(owner[l]) "two transactions active on one line";
      owner[l] := e;
      busy_write[free].kind := WordWrite;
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
        merged := true;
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
    if isundefined(n) then
      undefine owner[l];
      reference[entries[t].way] := invalid_word();
      new_pending[entries[t].way].kind := FreeWrite;
    else
      owner[l] := n;
      woken := n;
      entries[n].result := truth[l];
      reference[entries[t].way].head := n;
      if merged then
        -- append and completion of one line in one cycle are merged
        busy_write[entries[t].way].word.head := n;
      else
        new_pending[entries[t].way].kind := HeadWrite;
        new_pending[entries[t].way].word.head := n;
      endif;
    endif;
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

  -- read stage: load read registers with merge
  undefine next_busy_stage;
  next_busy_stage.valid := false;
  if read_stage.valid then
    next_busy_stage := read_stage;
    for w: Way do
      if READ_MERGE then
        next_busy_stage.words[w] := apply(next_busy_stage.words[w], write_register[w]);
      endif;
      if PENDING_VISIBLE then
        next_busy_stage.words[w] := apply_pending(next_busy_stage.words[w], w);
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
      next_read_stage.words[w] := macro[w];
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

  -- way macro writes: busy stage first, else drain a pending write
  for w: Way do
    if busy_write[w].kind != NoWrite then
      macro[w] := apply(macro[w], busy_write[w]);
      write_register[w] := busy_write[w];
      if PENDING_ABSORB then
        for i := 0 to PENDING_DEPTH-1 do
          undefine pending[w][i];
        end;
        pending_count[w] := 0;
      endif;
    elsif pending_count[w] > 0 then
      macro[w] := apply(macro[w], pending[w][0]);
      write_register[w] := pending[w][0];
      for i := 0 to PENDING_DEPTH-1 do
        if i + 1 < pending_count[w] then
          pending[w][i] := pending[w][i+1];
        endif;
      end;
      pending_count[w] := pending_count[w] - 1;
      undefine pending[w][pending_count[w]];
    else
      write_register[w] := no_write();
    endif;
    if new_pending[w].kind != NoWrite then
      assert pending_count[w] < PENDING_DEPTH "pending write register overflows";
      pending[w][pending_count[w]] := new_pending[w];
      pending_count[w] := pending_count[w] + 1;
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
    macro[w] := invalid_word();
    reference[w] := invalid_word();
    write_register[w] := no_write();
    undefine pending[w];
    pending_count[w] := 0;
  end;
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
  word := apply_pending(macro[w], w);
  return same_word(word, reference[w]);
end;

invariant "way contents match the decided set"
  forall w: Way do way_consistent(w) end;

liveness "every message is dispatched and every transaction completes"
  idle();
