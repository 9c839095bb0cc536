n2: the ECO revision's route stage, again
=========================================

n2 ran the reroute stage at commit b0faef9 on n1's build folder, so that
the ECO revision of n1's base could be routed. Because the stage is shared,
the base and the 1.0 GHz grade were rerouted and signed off again. The ECO
revision is still not built, and no level is signed off.

Cause and change
----------------

In n1 the ECO's route stage stopped in its fourth and last pass. Its first
pass routed the 73 nets that the repair changed and left no router
violation, but the check session found 10 corner-spacing errors between
those nets and held wires. Routed as special wiring, held nets get no
corner spacing from the router. A blockage one track wider than each error
was put down, and the nets were routed again. ``cpl_data[49]`` runs next to
its pin there, and it met the held ``net9080`` and that blockage by turns,
pass after pass (a 2 nm short on M2 against the blockage in passes 2 and 4).

A blockage now records the held nets of its error. When a routed net shorts
against a blockage, the blockage is taken off, and the held net of the
error, if it has guides, is released and routed with it. The check session
skips an error against a blockage of an earlier pass, since blockages are
removed before the database is saved. The stage now allows eight passes
instead of four.

Releasing every held net found in an error was tried on n1's ECO database
outside the build (scratch folder, 8 threads). It only moved the errors
onto the released nets' neighbours: 10, 19, 10 and 6 errors in four passes,
and then shorts against blockages again. A copy of each held via as plain
rectangles, in place of a via, changed nothing (the same 10 errors in
pass 1), so it was dropped.

Run
---

The base and the grade ran from the reroute stage on, each stage at 8
threads. The base's reroute stage took the same two passes as in n1, and
the grade's routed no net. Sign-off's figures matched n1's at both
levels: setup +13.7 and +10.5 ps at SS, hold +6.2 and +2.2 ps at FF,
signal wire 487,773 and 491,551 um, and power 79.0 and 88.9 mW. The
bench figures in ``runs/signoff.csv`` did not change.

ECO revision. Its route stage now gets past n1's stop::

   Pass 2: Short on M2 at 210.9160 117.2690 between cpl_data[49] and 1 blockages of an earlier pass, taken off
   Pass 2: the held net9080 of that blockage's error released
   ...
   Pass 5: Corner Spacing on M3 at 213.1020 117.5950 between net:_04318_ net:net9077
   Pass 5: Lef58EolKeepOut on M2 at 208.2190 117.0000 between net9080 and a blockage of an earlier pass, which comes off
   Pass 6: detailed routing left no violation
   Pass 6: checking 75 nets in 1 windows
   Error: reroute.tcl, 399 child killed: kill signal

The errors over passes 1 to 5 were 10 in the check, 2 router violations,
then 8, 1 and 1 in the check. The pass 6 check session (about 8 GB) was killed by the kernel when
memory ran out, while the base's sign-off was running beside it. The same
thing happened to one routing tile of that sign-off. The pass 6 result is
therefore unknown.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - n1
     - n2
   * - ``hsc``
     - SIGNOFF OPEN, 27 passed, goals open
     - SIGNOFF FAIL: routing did not run to its end (a tile's ``openroad`` killed for memory, exit -9); 26 passed; goals open; the project checks as in n1 (clock report +30.6 ps against 30)
   * - ``hsc_1g``
     - SIGNOFF OPEN, 27 passed, goals open
     - SIGNOFF OPEN, 27 passed, goals open; every project check passed
   * - ``hsc_eco``
     - route stopped in pass 4 of 4 on a short against a blockage
     - route stopped in pass 6 of 8: its check session was killed for memory

Not run or not finished: the base's routing check again on its own, the
ECO revision's route stage with nothing else running on the machine, and
its final stage, views and sign-off. The figures in the README still come
from n1, and n2 gave the same ones at the base and the grade.
