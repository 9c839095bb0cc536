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
