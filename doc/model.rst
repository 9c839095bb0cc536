Sargasso-HSC protocol models
============================

Two Murphi models check the handling of busy lines before the RTL is
written. The message model follows every message, completion, victim and
directory write as one atomic step and checks the rules of the interface
specification. The pipeline model runs the state-cache pipeline cycle by
cycle and checks that its merges, bypasses and pending writes never lose a
way update. Both use the smallest tables at which requests collide.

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
     - Seconds
   * - ``messages``
     - message model, default size
     - pass
     - 693,764
     - 33
   * - ``pipeline``
     - pipeline model, 2 lines
     - pass
     - 24,071
     - 11
   * - ``pipeline_parking``
     - pipeline model, 3 lines
     - pass
     - 124,167
     - 80
   * - ``messages_victim_busy``
     - busy test at eviction
     - victim meets a busy line
     - 1,728
     - 0
   * - ``messages_victim_stale``
     - victim carries its evicted entry
     - stale directory entry
     - 9,189
     - 0
   * - ``messages_victim_reserve``
     - victims may take the last entry
     - deadlock
     - 34,227
     - 1
   * - ``messages_park_order``
     - a hit bypasses the waiting list
     - request overtakes an older one
     - 8,217
     - 0
   * - ``pipeline_pending``
     - pending writes survive a busy-stage write
     - way contents do not match
     - 1,594
     - 0
   * - ``pipeline_replay``
     - list empty while a replay is in flight, 1 way
     - request overtakes an older one
     - 1,113
     - 0
   * - ``pipeline_park_order``
     - a hit bypasses the waiting list, 1 way
     - request overtakes an older one
     - 4,203
     - 0
   * - ``pipeline_merge``
     - no read merge
     - busy stage misses a way update
     - 66
     - 0
   * - ``pipeline_bypass``
     - no busy bypass
     - busy stage misses a way update
     - 23
     - 0
   * - ``pipeline_write_through``
     - no write-through of next[t]
     - completion misses a waiter
     - 66
     - 0
   * - ``pipeline_pending_visible``
     - pending register hidden from merge and bypass
     - busy stage misses a way update
     - 201
     - 0

The seconds are those that the verifier reports, with two threads, and
the whole ``make -C model`` takes about three and a half minutes. The
liveness proof takes most of the time of the passing runs. A failing run
stops at its first error, so its state count changes from run to run with
the timing of the two threads.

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

``model/hsc_pipeline.m`` holds one state-cache set of two ways, two lines,
three table entries and a two-entry pending-write register for each way.
One rule is one clock edge, with a choice of what issue takes (nothing, a
request, a victim or a parked request) and of which completion arrives at
``cpl_valid``. It models:

* the way macros, which return the old word when a read and a write of one
  set meet on one edge;
* the write register of each way, the read registers loaded with the merge
  of the write register and the pending register, and the busy stage with
  the bypass of the write register and the pending register;
* append to the tail, take a free way, park on a full set and drop a
  victim of a busy line;
* the completion's cycle 1, which reads next[t] and the rewrite flag of t
  with write-through of the same cycle's busy stage, and its cycle 2,
  which joins the busy stage, merges an append behind t and wakes the next
  waiter or frees the way;
* the pending register, which is drained on an edge where the busy stage
  does not write that way;
* the waiting list of the set, with replay through issue.

A reference copy of the set is updated at the moment each write is
decided. The model checks that the view of the busy stage equals it, that
the macro with its pending writes applied equals it after every edge, and
that the completion wakes exactly next[t]. These are the checks for lost
updates (findings 1, 2 and 6 of the design review). It also checks
ownership, data, order and deadlock as the message model does, with an
abstract directory that a completion writes in its cycle 2.

The ``pipeline`` target cannot park, because two lines always find a way.
The ``pipeline_parking`` target runs three lines. The model leaves out
the forced empty issue cycle after a pending write has waited 4 cycles
(issue may stay empty in any cycle instead), the completion queue (a
completion simply arrives later), the dispatch stages after arbitration,
responses, other sets and the directory banks.

Decisions
---------

These rules were not stated in the plan and were fixed while the models
were written. Each is part of the specification.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule
   * - Victim and the waiting list
     - A victim to an idle line parks like a request when the set is full
       or its waiting list is not empty.
   * - Replay
     - One request of a set replays at a time, once a way of the set is
       free. The replayed request ignores the waiting list. If it finds the
       set full again, it goes back to the head of the list.
   * - Completion writes
     - A completion writes only the head field or the valid bit of its way
       word, through the macro's write mask, because it never reads the
       word.
   * - Rewrite flag
     - The flag that makes a release write the directory is kept in the
       table entry of the line's active transaction. The completion reads
       it in its cycle 1 with write-through, and sees a flag set by the
       busy stage of its cycle 2.
   * - Completion admission
     - A completion enters its cycle 1 only when the pending register of
       its way has room for it and for the completions already in cycles
       1 and 2.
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
     - A victim takes a table entry only while more than one entry is free,
       so the last entry always serves responses.
     - Hold 120 requests in the table, some parked, and evict idle lines
       until victims wait. A response to an active line must still be
       dispatched, and at most 7 victims hold entries at once.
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
     - A busy-stage write of a way word discards the pending writes to the
       same set and way, which its view already holds.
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

With the read merge, the busy bypass, the write-through of next[t] or the
visibility of the pending register taken out, the pipeline model fails at
once (the ``review`` targets). It therefore reproduces findings 1, 2 and 6
of the design review, and their fixes pass.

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
