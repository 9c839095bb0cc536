Sargasso-HSC protocol models
============================

Two Murphi models check the handling of busy lines before the RTL is
written. The message model follows every message, completion, victim and
directory write as one atomic step and checks the rules of the interface
specification. The pipeline model runs the state-cache pipeline cycle by
cycle and checks that its merges and bypasses never lose a way update and
that no completion write lands over a take. Both use the smallest tables
at which requests collide.

Running the models
------------------

The models run with Rumur (Debian package ``rumur``) outside CI::

   make -C model

Each target writes the model, with its size or rule edits, to
``build/model``, generates the verifier with ``rumur --threads 2``,
compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs it with a limit
of 300 seconds. A target fails on any error, crash or time-out. The
``check`` targets must pass. The ``plan`` and ``review`` targets turn one
rule back and must fail with the error recorded below, which shows that
each check can fail.

.. list-table:: Runs
   :header-rows: 1

   * - Target
     - Model and size
     - Expected
     - States
     - Rules fired
     - Seconds
   * - ``messages``
     - message model, default size
     - pass
     - 693,764
     - 2,924,255
     - 41
   * - ``pipeline``
     - pipeline model, 2 lines
     - pass
     - 17,877
     - 455,134
     - 11
   * - ``pipeline_parking``
     - pipeline model, 3 lines
     - pass
     - 86,847
     - 3,240,210
     - 80
   * - ``messages_victim_busy``
     - busy test at eviction
     - victim meets a busy line
     - 2,848
     - 9,288
     - 1
   * - ``messages_victim_stale``
     - victim carries its evicted entry
     - stale directory entry
     - 9,902
     - 36,563
     - 0
   * - ``messages_victim_reserve``
     - victims may take the last entry
     - deadlock
     - 28,294
     - 110,468
     - 0
   * - ``messages_park_order``
     - a hit bypasses the waiting list
     - request overtakes an older one
     - 3,999
     - 13,453
     - 0
   * - ``pipeline_late_completion``
     - wake or free lands one edge late, over a take
     - way contents do not match
     - 211
     - 1,675
     - 0
   * - ``pipeline_replay``
     - list empty while a replay is in flight, 1 way
     - request overtakes an older one
     - 616
     - 10,725
     - 0
   * - ``pipeline_park_order``
     - a hit bypasses the waiting list, 1 way
     - request overtakes an older one
     - 2,510
     - 49,478
     - 1
   * - ``pipeline_merge``
     - no read merge
     - busy stage misses a way update
     - 66
     - 498
     - 0
   * - ``pipeline_bypass``
     - no busy bypass
     - busy stage misses a way update
     - 23
     - 222
     - 0
   * - ``pipeline_write_through``
     - no write-through of next[t]
     - completion misses a waiter
     - 673
     - 8,313
     - 0
   * - ``pipeline_completion_bypass``
     - no completion bypass
     - busy stage misses a way update
     - 159
     - 1,524
     - 0

The figures are those that the verifier reports, with two threads, in one
run of ``make -C model THREADS=2 check plan review``, which took 3 minutes
49 seconds. The liveness proof takes most of the time of the passing runs.
A failing run stops at its first error, so its counts change from run to
run with the timing of the two threads. The two passing pipeline runs also
report how often they reach the cover described under Pipeline model
(4,702 times in ``pipeline`` and 25,220 times in ``pipeline_parking``).
A cover that is never reached fails the run.

Message model
-------------

``model/hsc_messages.m`` holds one state-cache set of one way, two lines
that share one directory word of one slot, four table entries of which one
is kept, and three requesters with one request each outstanding. Directory
entries take three values, where 0 is no entry. The ingress request queue
and the response queue hold two messages each, the write buffer two
updates and the victim queue two victims.

Each rule is one step of one message:

* a requester sends a request to either line;
* issue takes a request, a response or a victim, allocates an entry and
  runs the busy stage and the directory lookup at once;
* a parked request replays once a way is free;
* the dispatch queue hands its oldest message to the handler engines;
* a handler engine sends one probe, whose response comes back on the
  response channel, and then completes with an update of any value or a
  release;
* the bank takes the oldest update from the write buffer and evicts the
  slot written less recently when the word is full.

Issue may pick any waiting class in any step, so the fixed priority of
responses over requests is one of the orders that the model covers.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - at most one way per line, and at most one new, woken or victim
       transaction of a line between its busy stage and its completion
   * - Data
     - every new, woken or victim dispatch carries the entry written by the
       line's last completion
   * - Order
     - requests of a line are dispatched in the order of acceptance
   * - Responses
     - every response reaches the transaction that waits for it, with the
       active index of its line
   * - Deadlock
     - no state without a next step, and from every state all messages can
       be dispatched and all transactions completed
   * - Unexpected messages
     - a completion of an entry that heads no chain, or a victim at a busy
       line where no rule covers it, is an error

It leaves out configuration writes, ECC, credits, the dispatch handshake,
latencies, reset and the timing of the directory banks. Issue, the busy
stage and the directory lookup are one step, because the bank read is
sampled at issue and forwarding from the write buffer covers the cycles up
to the compare. The directory's own pipeline (finding 4 of the design
review) is therefore not checked by either model.

Pipeline model
--------------

``model/hsc_pipeline.m`` holds one state-cache set of two ways, two lines and
three table entries. One rule is one clock edge, with a choice of what issue
takes (nothing, a request, a victim or a parked request) and of which
completion arrives at ``cpl_valid``.

The way storage is split in two. Each way macro holds the tag and the tail of
each set and is written only by the busy stage. The valid bit and the head of
every way and set are flops beside the macros, which a take and a completion
write directly, so a completion never waits for a macro port.

.. list-table:: Way storage and its registers
   :header-rows: 1

   * - Storage
     - Holds
     - Written on
   * - Way macro
     - tag and tail
     - the edge that ends the busy stage of a take (tag and tail) or an
       append (tail)
   * - Valid and head flops
     - valid bit and head
     - the edge that ends the busy stage of a take (valid set, head), of a
       wake (head) or of a free (valid cleared)
   * - Write register of a way
     - the take or append of the previous edge, with its field mask
     - every edge, for one cycle
   * - Completion register
     - the wake or free of the previous edge, with its way and set
     - every edge, for one cycle
   * - Read registers
     - the macro word merged with the write register, and the valid and head
       flops as they stand in the read cycle
     - the edge that ends the read cycle

The model keeps one head flop for each way. Where the RTL keeps a take's head
in the macro and a wake's head in a head register selected by a woken bit,
that flop stands for the head they select, because both are written on the
same edges as the flop.

The busy stage lays the write register and the completion register over its
read registers, so it sees every write up to the edge that started its
cycle. A take uses the lowest-numbered free way in that view. The model
also covers:

* the macros returning the old word when a read and a write of one set meet
  on one edge;
* append to the tail, take a free way, park on a full set and drop a victim
  of a busy line;
* the completion's cycle 1, which reads next[t] and the rewrite flag of t
  with write-through of the same cycle's busy stage, and its cycle 2, which
  joins the busy stage, merges an append behind t and wakes the next waiter
  or frees the way;
* the waiting list of the set, with replay through issue.

A reference copy of the set is updated at the moment each write is decided.
The model checks that the view of the busy stage equals it, that the macro
word joined with the flops equals it after every edge, and that the
completion wakes exactly next[t]. These are the checks for lost updates
(findings 1, 2 and 6 of the design review). It asserts that a take and a
completion never write the same way on one edge, which holds because a take
only uses a way that its view shows free and a completion only writes a busy
way. It also checks ownership, data, order and deadlock as the message model
does, with an abstract directory that a completion writes in its cycle 2.

The model forgets the tag, the tail and the head of a way once it is free.
Nothing may read them, and a valid way whose field was never written matches
nothing, so a stale field that reaches a compare fails the run instead of
matching by chance.

A free that lands after a take is the hazard that the split removes.
Suppose the last way of a set holds line X, whose only entry t is active,
and the other ways are busy. The completion of t frees the way on edge 10.
In cycle 11 a request to line Y sees the way free through the completion
register and takes it on edge 11. If any write of the completion were
applied after the take, the next request to Y would find the line idle and
be dispatched while the first is active. The property "way contents match
the decided set" catches this without a property of its own. The reference
holds Y's take from edge 11 on, so a completion write that lands on edge 11
or later makes the flops differ from the reference after that edge, before a
second request to Y can reach its busy stage. The passing runs reach the
case, which the cover "a take of the last way freed on the edge before, with
the other ways busy" counts. With two lines only X itself can take the freed
way, and ``pipeline_parking`` covers a different line Y.

The ``pipeline_late_completion`` target shows that the property fails when
the case is broken. It writes each wake or free into the flops one edge
late, from the completion register, after any take of that edge, and lays
the late write over the read registers meanwhile, so that its landing over a
take is the only fault. In the recorded run the trace frees way 0 while way 1
holds another line. A request to the freed line takes way 0 on the next edge,
and the late free then clears its valid bit, so the property fails on that
edge.

The ``pipeline`` target cannot park, because two lines always find a way.
The ``pipeline_parking`` target runs three lines. The model leaves out:

* the completion queue and its exit conditions (dispatch slots and bank
  queue room), since a completion simply arrives later;
* other sets, so the set compare of the write register and the completion
  register is not checked;
* the reset sweep, since the macros start with nothing written;
* the kind of the head entry, which tells a victim's way from a request's;
* the dispatch stages after arbitration, responses and the directory banks.

Decisions
---------

These rules were not stated in the plan and were fixed while the models
were written. Each is part of the specification.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule
   * - Victim and the waiting list
     - A victim takes a free way of its set at once, ahead of parked
       requests. When the set is full it is parked at the head of the
       set's list.
   * - Replay
     - One request of a set replays at a time, once a way of the set is
       free. The replayed request ignores the waiting list. If it finds the
       set full again, it goes back to the head of the list.
   * - Completion writes
     - A wake writes only the head flop and a free only the valid flop of
       its way, because the completion never reads the way.
   * - Rewrite flag
     - The flag that makes a release write the directory is kept in the
       table entry of the line's active transaction. The completion reads
       it in its cycle 1 with write-through, and sees a flag set by the
       busy stage of its cycle 2. A victim may be in its busy stage in
       either cycle. In the RTL the write-through is the victim record,
       which applies a release of its line as an update for one cycle after
       the victim's busy stage, and the flag of cycle 2 is the record still
       in use when the release reaches the directory.
   * - Victim completion
     - The handler engines complete a victim with stable state 0.

Findings
--------

Each finding below failed a property with the plan as first written. The
``plan`` target keeps that failure, and the rule of the specification
named with it removes it.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule that removes it
     - Directed test at the ports
   * - Line A's entry is evicted while A is idle, so a victim waits for
       issue. A parked request to A replays first, finds A idle and takes a
       way. The victim then reaches the busy stage of a busy line.
     - Every eviction makes a victim. Whether its line is busy is decided
       at the victim's busy stage. A victim that meets a busy line is
       dropped, and the line's active transaction writes its entry on
       completion even when it is a release.
     - Make A's entry the less recently written slot of its word with A
       idle. Send the update completion of line B of the same word and a
       request to A in the same cycle, then at offsets of 1 to 8 cycles.
       Either the request is dispatched new with A's entry and no victim
       follows, and after A's release a request to A finds the entry, or
       the victim comes first and the request is woken after it.
   * - A's entry is written to the bank, and A's next completion (stable
       state 0) waits in the write buffer when B's update drains and evicts
       A's old entry. The victim is dispatched with that old entry.
     - A victim looks up its line like any message (write buffer, bank,
       then its own entry). A victim whose line is written after its
       eviction is deleted from the victim queue, or dropped at its busy
       stage. A victim's completion always writes the directory.
     - Complete A with an update, then with stable state 0, and in the
       next cycle complete B of the same word with an update so that B's
       write drains first. No victim of A is dispatched, and a later
       request to A sees hit 0.
   * - Two requests and a victim hold all four entries. The victim parks
       on a full set while the active transaction waits for a response,
       which finds no entry.
     - A victim takes a table entry only while more than 4 are free (more
       than one at the model's size), so that responses always find an
       entry.
     - Hold 120 requests in the table, some parked, and evict idle lines
       until victims wait. With the requests at their limit and a victim
       waiting, exactly 4 entries are free, and a response to an active
       line is still dispatched at once.
   * - Two requests to A are parked. A way is freed, the first replays and
       takes a way for A, and a new request to A hits that way and appends
       ahead of the second parked request.
     - While the waiting list of a set is not empty, every request to that
       set parks, whether its line is busy or not.
     - Fill the four ways of a set, send two requests to a fifth line E of
       the set, complete one line, then send a third request to E. The
       three are dispatched in the order sent.
   * - The only transaction t of line A completes (release) at
       ``cpl_valid`` in the cycle in which a request R to A is at
       ``req_valid``. R's busy stage sees t's pending free write, takes the
       same way and writes it. The pending write drains one edge later and
       clears R's way, so the next request to A is dispatched new while R
       is active.
     - The valid bit and the head are flops, which a wake or free writes on
       the edge that ends its own busy stage, so no completion write is left
       to land after a take.
     - Send the release of A's only transaction and a request to A in the
       same cycle, then another request to A 1 to 8 cycles later. The
       second is dispatched as woken after R's completion, never as new.
   * - A parked request P to A replays, and is taken out of the waiting
       list at issue. A younger request Y to A, issued one cycle before
       P's replay, reaches the busy stage first, finds the list empty and
       a free way, and is dispatched before P.
     - The waiting list of a set counts as not empty until the replayed
       request has passed its busy stage.
     - Fill the four ways of a set, park a request P to a fifth line E,
       complete one line, and send a request Y to E at each offset of 0
       to 8 cycles after that completion. P is dispatched before Y at
       every offset.

The plan kept the whole way word in the macro and sent each wake and free
through a pending register of two entries for each way, where it waited for
the macro's single write port (finding 6 of the design review). That
register caused the fifth case above, whose first fix was that a take cleared the
pending writes of its set and way, and it forced empty issue cycles when
appends and wakes hit one way at full rate. The flops beside the macros
replace the register, the completion's wait for room in it and the empty
cycles.

With the read merge, the busy bypass, the write-through of next[t] or the
completion bypass taken out, the pipeline model fails at once (the
``review`` targets). It therefore reproduces findings 1, 2 and 6 of the
design review, and their fixes pass.

What was not checked
--------------------

A larger message model (three lines in a word of two slots, a set of two
ways) explores about 10.8 million states with no error and no state
without a next step, for two and for three requesters. Its liveness proof
does not finish in 300 seconds, so deadlock at that size is checked only
for states that have no next step. Before victims overtaken by a later
write were deleted from the victim queue, that size deadlocked: a victim's
completion waited for the full write buffer, whose oldest update waited to
evict into the full victim queue, whose oldest victim waited for a table
entry while the entries were held by the first victim and the request
chained behind it. The deletion removes this case, but the chain
from completions through the write buffer and the victim queue back to
table entries is not proved free of deadlock at the full sizes.

The message model parks a victim behind the parked requests of its set, so
it does not check the victim's priority over them.
