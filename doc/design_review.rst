Sargasso-HSC design review
==========================

The plan was reviewed before any design work, by reviewers who had no part in
it and had only the requirements and the plan. Each worked concrete cases
through it step by step and reported the faults that a case could show, and
the plan was then fixed. The table gives each finding with the test or run
that covers it. You run the Murphi models with ``make model`` and the bench
runs with the plusargs shown.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Message A to idle line L takes a way and writes it on edge 3. Message C
       to L samples its read on that same edge and gets the old word, and
       nothing in the plan saw the write later. C takes a second way, so two
       transactions run on L.
     - high
     - Each way write is held for one cycle in a write register. A read
       sampled on the edge of a write merges it as the read registers load,
       and the busy stage bypasses the write of the cycle before.
     - ``+test=hazards`` (one line 1, 2 and 3 cycles apart, and a completion
       that frees a line while a message to it issues), pipeline model
   * - 2
     - Line L has only entry t. M appends behind t on edge k while the
       completion of t reads next[t] in cycle k, finds it empty and frees the
       way. M is never woken and its entry leaks.
     - high
     - The completion's read of next[t] takes an append of the same cycle
       through, and its busy stage sees an append made in that stage.
     - ``+test=hazards`` (append behind the tail in the cycle of the tail's
       completion read and in the cycle after), pipeline model
   * - 3
     - The latency bounds were counted from the queue write, not from the
       pins, and a stream of wakes against new requests pushed a new message
       past 7 cycles.
     - high
     - Latencies are counted at the ports (6 and 5 cycles against bounds of 7
       and 6), the queues are written straight from the pins, and the
       dispatch stage takes the oldest candidate. The bounds hold for a
       message that meets at most one older candidate with ``dsp_ready`` high.
       A longer burst delays the younger messages and issue stalls until the
       backlog clears.
     - ``+test=latency``, ``+test=burst``
   * - 4
     - A directory update left the write buffer after a read of its word was
       sampled and before that read checked the buffer, so the read kept the
       old entry and could miss a sharer.
     - high
     - A written entry stays visible to forwarding for three cycles after its
       bank write.
     - ``+test=directory`` (update waiting while its line is looked up, with
       the bank free in the next two cycles)
   * - 5
     - A victim had neither a table entry nor a way, so later requests to its
       line were dispatched as new and its acknowledgements as unexpected. Two
       transactions could run on one line.
     - high
     - A victim of an idle line passes issue and the busy stage as a message
       of kind victim, takes a kept entry and a way, and holds its line busy
       until its completion. The entry of a busy line is dropped without a
       victim, and the release of that line is applied as an update.
     - ``+test=directory`` (eviction with requests and responses to the
       victim's line during the recall, eviction of a busy line's entry),
       message model
   * - 6
     - A completion and an append needed the single write port of one way
       macro at two different sets, in about a quarter of the cycles that
       carry both.
     - high
     - Each way has a pending-write register of two entries, drained when the
       busy stage leaves that macro alone and seen by the read merge and the
       busy bypass. Issue leaves a cycle empty once a pending write has waited
       4 cycles.
     - ``+test=hazards`` (completion and append to one way at different sets
       in many cycles in a row), pipeline model
   * - 7
     - Reset left the way and bank contents in place, so a request after a
       reset in mid-traffic matched a stale busy way. Gated registers whose
       enable lacked the reset kept their values, and the kit's bank model
       merges a write into the old word.
     - high
     - After reset the block writes zero to every way set and bank word and
       returns no credit until it is done. The reset is part of every
       clock-gate enable, and the project keeps its own macro models.
     - ``+test=reset`` (reset in mid-traffic, traffic to the same lines, and a
       message in the first cycle that the first credit allows),
       ``make xcheck`` (four-state simulation, no control output unknown after
       reset)
   * - 8
     - A full set stalled the whole request class. At 120 active entries about
       12% of sets are full, and the rewind of the request queue blocked every
       request behind the stalled one.
     - high
     - The request is parked in its table entry on a waiting list of its set
       and replays when a way of the set is freed. A request that misses in a
       set with a non-empty list joins it, so order within a line is kept.
     - ``+test=parking`` (five and more lines of one set, short and long
       handler turnaround), ``+test=random +seed=2``
   * - 9
     - The output budget of the ECO revision (468 ps) was taken from the clock
       pin, which left no room for the clock insertion delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, and sign-off holds port registers within 30 ps of that
       mean, so the insertion delay does not enter the budget. The plan now
       says so.
     - base sign-off run, with the ECO port budgets applied to the base
       database by ``make eco-budgets``
   * - 10
     - A synchronous reset on every data flop and minimum input delays of 0 ps
       would add about 10,000 cells over the allowance.
     - medium
     - The reset clears control state only. The hold estimate had been taken
       from the clock pin. Counted from the mean arrival it is about one hold
       cell for each of the 372 input bits, which the budget now lists.
     - cell counts at the first synthesis and after hold repair, in the run
       table in runs/

Faults found by the protocol models
-----------------------------------

The Murphi models described in *Sargasso-HSC protocol models* were then run on
the plan as fixed above, and they found the faults below. An M row comes from
the message model and a P row from the pipeline model. Each names the model
target that turns its rule back and must fail as that document records, while
the ``check`` targets pass with every rule in. The bench cases are parts of the
runs named with them. The last row is the directory's update rate, which the
directory's unit bench measured once the RTL was written. Where a row here
changes a fix in the table above, the row here holds.

These changes to the architecture went to a second review, whose findings
follow this table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Line A's entry is evicted while A is idle, so its victim waits for
       issue. A parked request to A replays first, finds A idle and takes a
       way. The victim then reaches the busy stage of a busy line, where the
       plan had no rule for it.
     - high
     - Every eviction makes a victim, and whether its line is busy is decided
       at the victim's busy stage. A victim that meets a busy line is dropped
       and marks the line's head entry, whose release is then sent as an
       update. Completions wait while a victim is in the read or busy stage,
       so no completion reads a mark that is still to be set.
     - ``messages_victim_busy``, ``+test=directory`` (request racing the
       victim of its line, 0 to 8 cycles after the update, and eviction of a
       busy line's entry followed by its release)
   * - M2
     - A's entry is written to the bank, and A's next completion (stable
       state 0) waits to be applied when B's update of the same word evicts
       A's old entry. The victim is dispatched with that old entry.
     - high
     - A victim record is cancelled when an update of its line is accepted
       into a bank queue, or already waits there when the record is made. A
       cancelled record is hidden from lookups, and its victim is dropped at
       the busy stage. The message model removes the case with the same rule
       in its own terms: a victim overtaken by a later write is deleted from
       the victim queue or dropped at its busy stage.
     - ``messages_victim_stale``, ``+test=directory`` (removal just ahead of
       an eviction, in two variants, where no victim may be dispatched)
   * - M3
     - Two requests and a victim hold every table entry. The victim parks on a
       full set while the active transaction waits for a response, which
       finds no entry, so the block deadlocks.
     - high
     - A victim takes a table entry only while more than 4 are free (more
       than one in the model's table of four), so the last entries always
       serve responses.
     - ``messages_victim_reserve``, ``+test=table_full`` (waiting victims
       with a full table, where a response to an active line must still be
       dispatched)
   * - M4, P3
     - Two requests to A are parked. A way is freed, the first replays and
       takes a way for A, and a new request to A hits that way and appends
       ahead of the second parked request.
     - high
     - While a set has parked requests, every request to that set parks,
       whether its line is busy or not. A victim alone passes them: it takes a
       free way at once or parks at the head of the list.
     - ``messages_park_order``, ``pipeline_park_order``,
       ``+test=parking`` (parked order on a fifth line with the third request
       0 to 8 cycles after the release, and a request to a busy line of a set
       with a parked request)
   * - P1
     - The only transaction t of line A completes with a release in the cycle
       in which a request R to A arrives. R's busy stage sees t's pending free,
       takes the same way and writes it. The pending free drains one edge
       later and clears R's way, so the next request to A is dispatched new
       while R is active.
     - high
     - A take writes the whole word and cancels the pending writes of its set
       and way. An append writes only the tail and leaves them in place, and
       the read merge and the busy bypass apply every write field by field.
     - ``pipeline_late_completion``, ``+test=hazards`` (release racing a
       request, then a second request 1 to 8 cycles later)
   * - P2
     - A parked request P to A replays and leaves the waiting list at issue. A
       younger request Y to A, issued one cycle before P, reaches the busy
       stage first, finds the list empty and a free way, and is dispatched
       before P.
     - high
     - A replayed request leaves its list only at its busy stage, when it
       appends or takes a way, and otherwise stays at the head. Each
       completion in the set arms one replay, and one replay is in flight at a
       time.
     - ``pipeline_replay``, ``+test=parking`` (younger request around a
       replay, 0 to 8 cycles after the completion)
   * - D1
     - The planned single write buffer of 8 entries, applied in order,
       reached 0.52 updates a cycle against a lookup every cycle. The workload
       asks for about 0.5, so the buffer stayed full and completions stalled.
     - medium
     - One update queue of two entries for each bank, each applied in order,
       so order is kept for every word and line and the banks progress
       independently. The rate rose to 0.61 to 0.63 updates a cycle.
     - run d1 (directory unit bench), ``+test=workload`` with 999.8 messages
       per 1,000 cycles (run b1)

Second review of the revised plan
---------------------------------

The plan as revised after the models and the first RTL, with the interface
specification, was reviewed again by three reviewers who had no part in the
work and had only the requirements, the plan and the interface. One worked
ordinary operation, one the limits, errors and resets, and one the budgets.
Each finding was then checked against the RTL with a directed case at the
ports. Where the RTL already behaved correctly and only the plan's wording
was at fault, the plan was corrected and the case was kept as a test.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``dsp_ready`` low for two cycles during back-to-back dispatches,
       the output register, the skid register and the gather stage all hold
       a dispatch, and the plan let the queue send a fourth.
     - high
     - Wording only. The queue sends only while the gather stage or the skid
       register is free, and the gather stage and the payload read data hold
       while both are full. The plan now says so.
     - ``+test=backpressure`` (stalls of one, two and three cycles at every
       phase of a stream of twelve dispatches)
   * - R2
     - The plan never cleared an entry's next-valid bit or mark, so a reused
       entry would wake a stale successor, a parked request's list successor
       would be woken from it, and a reused marked entry would write on
       release.
     - high
     - Wording only. Taking an entry at issue clears both, and a message that
       takes a way or appends clears its own next-valid bit after the list
       head has copied it.
     - ``+test=hazards`` (reuse after chains of two and three),
       ``+test=parking`` (parked successor), ``+test=directory`` (marked
       entry reused)
   * - R3
     - A replay abandoned because a victim of its set parks in the next cycle
       never returns its dispatch-slot claim, so issue slows and stops.
     - high
     - Wording only. An abandoned replay that has issued passes its busy stage
       without effect and returns its claim there.
     - ``+test=parking`` (twenty abandoned replays, then sixteen requests held
       to the 7-cycle bound)
   * - R4
     - With ``dsp_ready`` low and 15 slots claimed, a completion that only
       frees a way still needed a slot to leave its queue, so completion
       credits stopped and a handler engine that holds ``dsp_ready`` low
       until it can send a completion deadlocks.
     - high
     - Fixed in the RTL. A completion claims a slot only when its entry has a
       waiter, and a waiter that joins during the completion's read or busy
       stage is woken on its own message's claim. The interface states that
       the handler engines must never make ``dsp_ready`` wait for a
       completion credit.
     - ``+test=backpressure`` (eighteen messages with ``dsp_ready`` low, then
       sixteen frees whose credits must all return)
   * - R5
     - A request parks into an empty list in the busy cycle in which a
       completion frees a way of its set. If the park's clear of the replay
       count wins, a way is free and nothing replays.
     - medium
     - Wording only. A park into an empty list loads the count with the same
       cycle's completion of the set.
     - ``+test=parking`` (request sent -7 to +3 cycles around a free of its
       full set)
   * - R6
     - A completion that arrives while a victim is in its read or busy stage
       is held, and its woken dispatch comes in cycle 7. Victims, replays,
       configuration writes and bank reservations take the issue cycle ahead
       of a request, and a completion can wait for its bank's update queue.
     - medium
     - The hold beside a victim is removed (see the review of that change
       below), so the woken dispatch comes in cycle 6 at most. The other
       cases miss the latency bounds. The gated latency figures count them,
       the interface lists each with the worst latency that its burst
       measures, and the miss stands in ``signoff/pending``.
     - ``+test=latency`` (victim sweep at steps -6 to +6, exception
       bursts, all counted in ``wake_latency`` and ``msg_latency``)
   * - R7
     - A request to a busy line of a set with parked requests is parked, so
       the completion of its line does not wake it, and it waits for a later
       completion of the set.
     - medium
     - None. Parking it keeps the order of requests to its line behind an
       older parked request of that line (finding M4). The interface states
       the rule.
     - ``+test=parking`` (request to a busy line of a set with a parked
       request)
   * - R8
     - Appends to one way every cycle while wakes of that way wait in its
       pending register drain only in the forced empty issue cycles, about
       one message every two cycles with no bank conflict.
     - medium
     - None at the time; the workload met its goal. Finding T6 below
       removes the bubble.
     - ``+test=hazards`` (completion and append to one way at different sets
       many cycles in a row), ``+test=workload``
   * - R9
     - The block's own static drop may take the whole 2% at its pins, while
       the levels' drops add in a hierarchy.
     - medium
     - The block is signed off against the specification's 2% at its own
       pins, and the share left for the grid above is for chip integration
       to set. Run f3 read 2.28% (VDD) and 2.19% (VSS) at a state-cache way.
       A grid of its own over each register file took run f5 to 0.86% and
       1.10%, which leaves the grid above about 0.9% of each rail.
     - sign-off's ``ir`` check (run f5: pass)
   * - R10
     - At FF many input bits need two hold cells once the 5% early derate is
       counted, and the ingress valid bits feed clock-gate enables whose
       clock arrives early.
     - medium
     - Met in run f3 after the tree and hold repair: hold passes in both
       modes at every corner, worst +3.7 ps at FF into a bank's write data;
       the ingress inputs keep 29.9 ps under the ECO budget.
     - sign-off's ``slack`` check at FF, ``make eco-budgets``
   * - R11
     - The two payload macros stand 0.96 um apart, against a halo of 2 um on
       each.
     - low
     - Fixed in the floorplan script, which stacks them with their halos
       apart: in f3 they stand 5.28 um apart, and the floorplan check holds
       every two macros at least 4 um apart.
     - ``make check_floorplan``
   * - R12
     - The interface left open the slot order, a victim's fields, the active
       fields of other kinds, when ECC_INJECT is consumed, and a clear against
       a count on one edge.
     - low
     - The interface now gives each.
     - ``+test=directory``, ``+test=ecc``

Third review of the plan
------------------------

A further reading of the plan and the requirements worked the six cases below
through the plan step by step. Nothing was run for the review itself. Each
case was then written as a directed case at the ports and run on the RTL of
that time and on the RTL after the fix of T6, and the pipeline model was given
the structure of T6. Five cases were already held by the plan as fixed after
the models, and one was a fault. The fix of T6 replaces the pending-write
register of finding 6 and removes the bubble of R8.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - Line X has only entry t in way 2 of set 5, whose other ways are busy.
       The completion of t queues a free for way 2, a request to Y takes way 2
       a cycle later, and the delayed free then lands over Y, so a second
       request to Y is dispatched while the first is active.
     - high
     - Already held: a take cancelled the pending writes of its way and set
       (P1). Since T6 a completion writes the way's flops on the edge that
       ends its busy stage, so no older write can land after a take.
     - ``+test=hazards`` (way retaken -3 to 8 steps after a release of a
       full set, and a wake variant), ``pipeline_late_completion`` and the
       cover of the ``pipeline`` targets
   * - T2
     - An update for N evicts idle line V (owned by node 5) from its word.
       Before V's victim takes a way, a request to V looks it up, sees
       neither V in the bank nor an update of V, and is dispatched as a miss
       while node 5 holds the line.
     - high
     - Already held: the victim record keeps V's entry visible to lookups
       until the victim passes its busy stage (M1, M2). The request gets V's
       entry, the victim is then dropped and marks the request's entry, and
       its release is sent as an update.
     - ``+test=directory`` (request racing the victim at offsets 0 to 8,
       result checked field by field, and a replayed request ahead of the
       victim)
   * - T3
     - With 120 requests and 8 free entries, eight completions each hand
       their entry to a waiting request and evict a line, and eight victims
       take the last entries. Responses then find no entry, and every
       transaction waits for one, so the slice hangs.
     - high
     - Already held: a victim takes an entry only while more than 4 are
       free (M3), so the last 4 serve responses alone. A response's entry is
       freed when its slot is sent, and no completion is returned for it.
     - ``+test=table_full`` (victims beside 120 requests; the model holds
       requests to 120 entries and requests and victims to 124)
   * - T4
     - Lookups take bank 0 in every cycle while one update a cycle arrives
       for bank 0. The write buffer fills, and the next completion is still
       accepted, so an update is lost.
     - high
     - Already held: each bank has a queue of two updates (D1), and a
       completion leaves its queue only when its bank's queue has room, so
       its credit is held back instead. A bank that loses its write or read
       to lookups for 8 cycles is reserved for one. The directory applies
       0.61 to 0.63 updates a cycle against a lookup every cycle (d1), which
       is below one a cycle; the workload asks for about 0.5.
     - ``+test=directory`` (600 cycles of bank-0 lookups against one
       update a cycle, every line checked afterwards; completions waited 561
       cycles for a credit)
   * - T5
     - P1 and P2 to line X are parked in a full set. P1 replays and takes a
       way, and a new request N to X hits the busy line and is appended, so N
       is dispatched before P2.
     - high
     - Already held: while a set has parked requests every request to it
       parks, even on a busy line (M4, P3).
     - ``+test=parking`` (parked order on set 9 with N 0 to 22 cycles after
       the completion)
   * - T6
     - Thirty-two sets each hold a busy line in way 0. One append (a tail
       write) and one wake (a head write) reach way 0 in every cycle, two
       writes for one port. The pending register fills, issue leaves empty
       cycles, and the rate falls to about one message in two, although a
       message to a busy line must cost no bubble.
     - high
     - Fixed. The valid bit, a woken bit and the woken head of every way and
       set are flops (2,304) beside the macros, and completions write only
       those, on the edge that ends their busy stage. The macro keeps tag,
       tail and the take's head, and serves the busy stage alone. The
       pending register and the forced empty cycle are gone, and takes use
       the lowest free way. Synthesis grew from 48,626 to 55,699 cells
       (s3).
     - ``+test=workload`` (case with 32 lines in way 0: 500 messages per
       1,000 cycles before the fix, 1,000.0 after), pipeline model


Review of the wake beside a victim
----------------------------------

The RTL held a completion in its queue while a victim was in its read or
busy stage, so its woken dispatch could come in cycle 7 against the bound of
6 (R6). The hold was removed, and the directory keeps a retired victim
record for releases one cycle longer. A further review, given only the
requirements, the plan and this change, worked the cases below through it
cycle by cycle. Each case was then written at the ports and run on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Both victim records are in use and a third eviction waits. Victim V
       of line L is dropped in cycle b because L is busy, and the release
       of L's head leaves its queue in cycle b. In cycle b+1 the release
       matches V's retired record, whose cancel bit it sets, while the third
       eviction takes the same record on edge b+1. If the cancel wins, the
       new record is hidden and its line's entry is lost.
     - high
     - Fixed before the change landed. The record counts for releases alone
       in its extra cycle. Its cancel bit and lookups see only a record in
       use, so the new record starts with the cancel bit of its own
       eviction.
     - ``+test=table_full`` (release at steps -2 to +2 around V's busy
       stage, with the third line looked up or not; two altered copies of
       the RTL fail at step 0)
   * - V2
     - A parked request that has waited 8 cycles takes the payload read
       port from the dispatch queue. A woken message that meets one older
       dispatch and this read is dispatched in cycle 7.
     - low
     - None. It was so before the change. The interface lists the read
       among the cases that the latency bounds do not cover.
     - ``+test=latency`` (probe swept across the read: 7 for a message and
       6 for a woken message with no older contender)
   * - V3
     - A victim parks at the head of its set's list and abandons the replay
       in flight while a completion of the same set frees a way. Both add a
       replay to the set's count on one edge, and the RTL added one, so the
       request behind the victim stayed parked until a later completion.
     - high
     - Fixed in the RTL. The count takes both, since a victim can now park
       in the busy stage of a completion.
     - ``+test=parking`` (completion at steps -2 to +3 around the park;
       failed at step 0 before the fix)
   * - V4
     - A victim parks at the head of its set's list in the cycle in which a
       completion frees a way of the set.
     - medium
     - Already held: the park takes the count of the completion, so the
       victim replays, takes the way and is dispatched.
     - ``+test=parking`` (steps -2 to +3; an altered copy of the RTL that
       ignores the free fails at step 0)
   * - V5
     - A completion leaves its queue in the busy stage of a victim of its
       own line, which is dropped and marks the line's head after the
       completion has read the mark. Its release would write nothing.
     - high
     - This is the case the hold covered. The retired record applies the
       release as an update.
     - ``+test=directory`` (release and update, with and without a waiter,
       at steps -2 to +9; an RTL copy without the kept record fails at step
       0), ``+test=latency`` (victim sweep, 6 cycles at most)

Review of the ECO revision
--------------------------

Before the first ECO run on the closed base, a further review was given only
the requirements, the plan's ECO section and the ECO scripts (``eco/``,
``scripts/eco_count.tcl``, the ECO mode of ``scripts/check_floorplan.tcl``
and ``signoff/hsc_eco*.toml``). It worked pin order and span, the completion
path's timing at the new pins, the 3% count, the frozen tree and hold at FF
through the scripts, with read-only queries of the routed base of run f5.
It found no fault in the pin placement (all 82 completion pins fit on M5 and
M7 tracks between x 198.7 and 214.6 um, clear of the straps, in file order),
in the count and its bad case, in the ECO constraints and limits, or in the
copy of the held wires.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Nothing was kept from repair. Swapping register
       ``u_dispatch.read_pointer[1]`` to an SLVT size put its leaf clock net
       on the reroute list, and swapping clock gate
       ``u_directory.gen_record[0].u_gate.u_cell`` put its leaf net and the
       gated clock there too. The frozen tree would then be routed again,
       and a resized register passes sign-off's frozen clock tree check.
     - high
     - Fixed. The repair marks every net from the clock port through
       buffers, inverters and clock gates, and every cell with a pin on one,
       as do-not-touch, and stops if a changed cell or a rerouted net is on
       the tree.
     - ``make eco`` (the repair stage's log prints the tree's nets and cells
       and stops on a change), sign-off's frozen ``clock_tree`` on the ECO
   * - E2
     - Detailed routing that ends with violations, or with a load of a
       rerouted net unreached, passed the route stage, which stopped only on
       a net with no wire.
     - low
     - Fixed for violations: the stage stops on any violation in the
       router's report. Open loads are left to sign-off's routing and LVS
       checks on the ECO.
     - ``make eco`` (route log), sign-off ``routing`` and ``lvs`` on the ECO
   * - E3
     - Setup repair kept 20 ps on port paths for the routing, and hold
       repair then ran against the real budgets, so a hold buffer could use
       the 20 ps (an ingress path at +22 ps and -4 ps of hold).
     - low
     - Fixed. Hold is repaired with the tighter budgets still set.
     - ``report_ports "after repair"`` in the repair log, ``eco-port-budgets``
       and sign-off ``slack`` on the ECO

The review did not find one fault that sign-off then showed on run e1: the
router keeps no corner spacing to the wires that the reroute stage holds as
special wiring, and does not count such errors, so 8 corner-spacing errors
between the moved completion nets and held wires passed the route stage.
The reroute stage now checks the routed nets with the router's checker in a
session of its own and routes each net in an error again around a blockage
(runs r1 and r2: 8 errors found in the first pass, none after the second, and
sign-off's routing check passed).

Review of the 1.0 GHz speed grade
---------------------------------

The plan's section on the 1.0 GHz speed grade and its draft limits were
reviewed once before the grade's work began, against the budgets, and the
plan and limits were fixed before they were locked (*Sargasso-HSC design
review*, section "Speed grade 1.0 GHz"). Each finding is answered here with
the part of the project that carries the fix and the check or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Port budgets scaled with the period (405 ps in, 450 ps out) would
       let sign-off pass a block that fails in the chip: the mesh stop
       still drives ``req_data`` 450 ps after the mean arrival, and
       450 + 562 + 33 = 1,045 ps overruns the 1,000 ps period.
     - high
     - The grade keeps 450 ps and 500 ps on every port.
       ``constraints/hsc_1g/func.sdc`` is written by
       ``flow/hsc_1g/derive.sh`` from the base's constraints, changing only
       the period and the reset pin's bound, and ``make grade-derived``
       (in CI, with its bad case) fails on any other difference.
     - Sign-off of ``hsc_1g`` in mode ``func``: in run g6 it applied
       ``set_input_delay -max 0.450`` to all 382 inputs and
       ``set_output_delay -max 0.500`` to all 236 outputs, from the mean
       arrival's register (quoted in the grade's run record), and passed.
   * - S2
     - The bench takes its clock from the design description's first
       clock, so with ``design.json`` at 1.111 ns the grade's workload,
       power and IR drop would rest on 900 MHz; setting ``design.json`` to
       1.0 ns breaks the released levels.
     - high
     - The grade has its own description, ``designs/hsc_1g.json`` (clock
       1.000 ns, the grade's flow settings and constraints), named in
       ``signoff/hsc_1g.toml`` and written by ``flow/hsc_1g/derive.sh``;
       ``design.json`` is unchanged.
     - Sign-off's ``bench`` check of ``hsc_1g``: each of the 12 runs was
       given ``+period_ns=1`` (run g1, 15 of 15 items, 999.6 messages a
       kilocycle, again in g6); its ``power`` check in g6, whose item
       ``period/clk`` found the workload run at 1 ns, as mode ``func``
       signs off (88.3 mW), and its ``ir`` check on that power (0.93% on
       VDD, 1.22% on VSS).
   * - S3
     - The released levels could not stay as released: ``flow/config.tcl``
       sets the synthesis period, ``constraints/func.sdc`` creates ``clk``
       at 1,111 ps and bounds ``rst_n`` at 1,111 ps, and the own checks
       default to ``build/hsc``.
     - high
     - No input of the released levels' stages changes. The grade runs the
       base flow from a copy laid in ``build/hsc_1g/tree`` by
       ``flow/hsc_1g/tree.sh``: its ``flow/config.tcl`` is the base's
       followed by ``flow/hsc_1g/settings.tcl``, its functional
       constraints are the grade's, and its changes to base scripts are
       patches (``flow/hsc_1g/*.patch``) applied without fuzz, so that a
       change of a base script stops the grade's build. The own checks run
       in that copy on ``build/hsc_1g``. The locked limits bound
       ``set_max_delay`` at 1.0 ns, and the grade's constraints bound
       ``rst_n`` at 1,000 ps.
     - The diff of the released stages' inputs against release 1.0, in
       the grade's run record (two make rule lists and a report script
       that no stage reads); ``make gds eco-gds base-views eco-views`` on
       run r2's build folder, which had nothing to do with these inputs
       (at commit 24d3971; that folder did not survive a later change of
       machine); and the grade's release run g7 with ``signoff run ...
       --release``.
   * - S4
     - The locked pending row ``*`` matches every level, so a regression of
       a released level from a shared change could end as SIGNOFF OPEN,
       exit 0.
     - medium
     - Kept as one row, so that the pending list stays the project's. The
       release asks for SIGNOFF PASS and ``--release`` at every level that
       it builds.
     - ``signoff run ... --release`` at every level of the release run.

Review of release 1.2
---------------------

The plan's section on spare cells and corrected views was reviewed once
before the work began, against the budgets and sign-off's checks (*Sargasso-HSC
design review*, section "Release 1.2"). The review did not read the routing
scripts, the grade's constraints, the RTL or the testbench, and left open
whether the timing model keeps the derates in its arcs. The view check
settled it: ``write_timing_model`` keeps none, so the views carry nominal
arcs and the top applies its own derates. Each finding is
answered here with the part of the project that carries the fix and the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Spare gates kept dont_touch stop the flow: the reroute stage
       disconnects each held net's pins (ODB-0370), the grade's SLVT swap
       stops on a dont_touch cell (ODB-0368), and a later metal change
       could not reconnect one.
     - high
     - ``flow/spares.tcl`` holds the spare gates and their tie nets
       dont_touch, and every spare locked in place, only inside the
       sessions that resize (placement, clock tree, global routing, the
       routed repair, the ECO revision's repair); the stage's ``save``
       releases them before the database is written. The flops are never
       dont_touch, since the tree builder connects them. The grade's SLVT
       swap skips ``spare_*``.
     - Runs q1 and r3 (release 1.2) at the base revision and the grade:
       every stage with a resizer held and released the spares, the
       reroute stage detached
       the held nets' pins with the spares in place, and the spare report
       (``make spare-report``) found no spare resized, moved, removed or
       connected after placement.
   * - R2
     - Moving the grade's views change into the base breaks the ECO
       revision's views, whose constraints source the base's and hold no
       ``set_driving_cell``.
     - high
     - ``constraints/func.sdc`` skips ``set_driving_cell`` when
       ``views_without_driver`` is set, which ``flow/views.tcl`` does;
       every SDC is read unchanged.
     - ``make view-check`` at every level, which times the views at the
       port budgets against flat timing within 2 ps, and its bad case
       ``make test-view-check`` with views written with the driver, which
       fails at the clock insertion (+22.7 ps early and +24.9 ps late at
       SS on run q1's base layout).
   * - R3
     - The grade applies its patches without fuzz, so once the base
       carries the views, reroute and hold-margin changes, its
       ``views.patch``, ``reroute.patch`` and ``repair.patch`` no longer
       apply and every ``make 1g-*`` target stops.
     - medium
     - The three patches were removed in the change that moved them into
       the base. The spare insertion is in ``flow/stitch.tcl`` and
       ``flow/spares.tcl``; the lines that hold the spares in
       ``flow/place.tcl`` and ``flow/cts.tcl`` lie outside the context
       lines of ``place.patch`` and ``cts.patch``.
     - ``.ci/run`` lays the grade's copy of the flow (``make grade-tree``),
       which stops on a patch that does not apply; the grade of runs q1 and
       r3, built from that copy.
   * - R4
     - The busy stage to the dispatch slots' gate enables had +0.5 ps (r2)
       and +2.1 ps (g6) at global routing, and a 17 um grid puts clusters
       into the rows of the busy channel between the way macros.
     - medium
     - The busy channels between facing way macros and the east band
       beside the payload macros, where the dispatch gather sits, take no
       cluster; their grid points move to the nearest free place at least
       8 um from every other cluster (7 of 81 clusters, 6.0 to 23.3 um).
     - Path classes at placement and global routing at both periods,
       before and after the spares, against r2 and g6, in run q1's record.
   * - R5
     - The ECO revision keeps no hold margin: its repair used 0 ps, and
       release 1.0 kept +0.3 ps at FF, so a difference of extraction on a
       new base can make it negative.
     - medium
     - ``eco/repair.tcl`` repairs hold with a 2 ps margin at both corners
       that it loads, and the base's routed repair keeps 2 ps at SS, TT and
       FF.
     - The ECO revision's sign-off in runs q1 and r3, with its thinnest
       hold and its cause in the records.

Review of release 1.3
---------------------

This change is deferred (integration notes, "The error overflow flag"), and
its findings apply to it alone. The plan's section on the metal-only functional change (the error overflow
flag) was reviewed once before the work began, against the released RTL of
the directory, dispatch and issue units, the interface specification, the
spare scripts, the routing ECO's scripts, the sign-off configurations and
run r3's record. The review did not know where the ``dsp_data[26]`` pin
lies (it is the east edge's southern end, at y 2.9 um on every level),
and did not settle hold at FF on the new short paths or whether a rebuilt
start database matches the released masks. Release 1.3 starts from run
r3's own final databases, whose input stamps equal the release commit's
files, so the second question does not arise.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The output bit never reads the skid bit. With the flag set and
       dispatch A held by ``dsp_ready`` low, B enters the skid with count
       255 and bit 26 high, and an ERROR_CLEAR then clears both. When B
       leaves the skid, the RTL sends 255 with bit 26 high and gates
       without a select send bit 26 low, so equiv fails at
       ``dsp_data[26]``.
     - medium
     - The output bit loads the skid bit while the skid register holds a
       dispatch and the live flag otherwise (an AOI22 with the skid valid
       select and its inverse, ``output_select`` in ``eco/fix.tcl``).
     - The patched testbench's case of a clear while a flagged dispatch
       waits in the skid; equiv at each new level.
   * - M2
     - Joining ``dsp_data[26]`` to the spare flop's inverted output stops
       the final stage: the scan flop has only QN, whose net also feeds the
       next scan input, and the chain tracing finds a scan input and the
       port on one net.
     - medium
     - The port buffer's input is driven from QN through a spare inverter
       (``port_driver``), as the released output registers are, and its
       tie cell is taken off.
     - Each new level's final stage and the scan shift check.
   * - M3
     - The new port registers' clock arrival is left to chance: r3's
       registers span 35.9 ps early to 45.8 ps late, the grade's east leaf
       was 37.8 ps late at the tree stage, and the frozen tree allows no
       repair.
     - medium
     - ``eco/fix.tcl`` chooses the output and skid flops among the spare
       flops within 20 ps of the mean arrival at SS, TT and FF on the
       level's final database (30 ps bound, 10 ps margin), nearest the
       port, and writes their arrivals.
     - The clock report at each new level; the table of chosen flops and
       arrivals in the run record.
   * - M4
     - The smallest-case trial proves nothing if only ``error_overflow`` is
       connected: its output feeds only a scan input that ``scan_en`` low
       makes dead, and a patch of that register alone synthesizes it away,
       so equiv and rtl pass on nothing.
     - medium
     - The trial connects the flag and the output bit's flop to
       ``dsp_data[26]``, with ``eco/overflow_trial.patch`` holding exactly
       those two registers, and reads the points that the checks list.
     - The trial's record, with what frozen, equiv and rtl said.
   * - M5
     - A configuration copied from its level still allows
       ``dsp_data[26]`` as a constant output, and a listed name that no
       longer matches fails the structure check at all three levels.
     - low
     - The new levels' configurations list ``dsp_data[25:0]``; the
       released configurations keep bit 26, since release 1.2 must rebuild
       unchanged.
     - Each new level's sign-off.
