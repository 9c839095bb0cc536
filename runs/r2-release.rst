r2: release 1.0, both revisions from one clean run
====================================================

r2 is the release run. It rebuilt the base revision and the ECO revision
from an empty build folder with ``make THREADS=12 signoff`` in a clean
checkout of commit 4087bf6, signed off both levels with ``--record``, ran
every own check on both, and then ran ``signoff run ... --release`` at both
levels. It answers the one open item of run e1 and catches two more
mutants.

- Corner spacing after the reroute. e1's ECO left 8 corner-spacing errors
  between rerouted completion nets and held wires, which the router's own
  count did not show. A check of the routed window by the router's checker
  in the same session as the routing still read the held nets as special
  wiring and found none. The reroute stage now writes the routed database,
  checks a window over the routed nets' pins (5 um wider) in a session of
  its own, and routes each routed net in an error again in a new session,
  around a blockage one track wider than the error, up to three passes. The
  held net keeps its wire, since it may belong to the frozen clock tree.
  On e1's ECO database (a trial at 3 threads), pass 1 found exactly the 8
  errors of e1's sign-off, pass 2 left none, and sign-off's routing and
  frozen checks passed on the result, so the two pending rows were removed.
- Mutants. The parking case streams 24 requests to other sets while the
  parked lists wait, under the latency bound of 7, and the whole-table case
  counts the response credits with ``dsp_ready`` low against the three
  dispatches that the output, skid and gather registers hold. Survivors 27
  (a parking list's disarm) and 91 (a table row's free flag in reset) are
  now caught.

Run
---

An earlier attempt, r1, started at commit 20fb6df and moved its checkout
on to 4087bf6 before the reroute stage. It gave SIGNOFF PASS at both levels
with every own check passing, and the base revision's release run passed.
The machine stopped while r1's ECO release run was in sign-off's ``sdc``
check, and r1's build folder and logs were lost with it. r2 repeats r1
from a clean checkout of the release commit, so that no stage rests on a
moved checkout.

``make THREADS=12 signoff`` ran in a clean checkout of 4087bf6 with an
empty build folder. The base revision's release run (``-j 4``) started
when its sign-off had ended, and the ECO revision's (``-j 4``) during the
ECO's sign-off, both beside the rest of the make.

Stage times: synthesis 84 s, floorplan 79 s, scan 21 s, global placement
355 s, placement 494 s, clock tree 801 s, global route 168 s (clock) and
2,169 s, detailed route 3,636 s (violations 3,548, 2,349, 70, then 0 by the
last passes), extraction 33 s, routed repair 190 s, reroute 152 s, final
111 s, views 85 s to 102 s a corner. The routed repair put the same two
hold buffers as f6 and r1, on the scan inputs of two flops at -3.8 and
-2.7 ps at FF, and the reroute stage's pass 1 routed their 4 nets, with
65,215 held, and found no error on them.

The clean checkout had no copy of the locked limits beside it, so the
record run's ``lock`` check was not applicable. The locked limits were
then placed beside the checkout, unchanged (``diff`` found no difference
from ``signoff/hsc.limits.toml``), and both release runs compared them.

``make signoff`` at 4087bf6 does not build the ECO revision's pin order
file, so ``make eco-views`` built it after the sign-off (2 s), and
``make PIN_RUN=r2 pin-doc`` wrote ``doc/pins.rst`` from both pin order
files, the same table as r1's. Commit d4b5ea2 then adds the file to
``make signoff`` and both revisions' views to ``make views``. With it,
``make views`` in r2's build folder had nothing to do.

Base revision
-------------

::

   SIGNOFF PASS hsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure of the record equals f6's (``f6-signoff.rst``): setup
+17.2 ps at SS, hold +1.7 ps at FF, IR drop 1.10% on each rail, port
registers within 23.3 ps of the mean arrival, clock slew 44.7 ps, 483,646 um
of signal wire, 78.5 mW. The mutants check caught 29 of 30 and 17 of 20
(f6: 28 and 16), and survivors 13, 92, 98 and 104 remain (see below). The
longest bench run (the parking case) now takes 34,753 cycles (f6's longest,
33,676).

The own checks passed: ``clock-report`` (2,805 port registers within
30 ps at every corner), ``check_floorplan``, ``xcheck`` on both netlists,
``eco-budgets`` (ingress inputs +127.9 ps at 580 ps, dispatch outputs
+303.3 ps at 610 ps, completion inputs +289.2 ps), ``slvt-share`` (10.6%
synthesized, 6.2% final) and ``scan-shift`` (8 chains, 13,304 flops).

``signoff run signoff/hsc.toml --release`` then ended::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS hsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision
------------

The ECO ran on r2's base final database in ``build/hsc_eco``, with
scripts unchanged since e1 but for the reroute stage. The repair stage
moved the 82 completion pins to the north edge (x 198.712 to 214.704 um,
as in e1) and changed no cell, since every port path met its ECO budget
on the base already. Its port table at SS, on the base's parasitics and
the estimate of the moved nets:

=====================  ===========  ============  ============
Port group             Budget (ps)  Base pins     Pins moved
=====================  ===========  ============  ============
ingress inputs         580          +128.4        +128.4
ingress credits        500          +410.9        +410.9
completion inputs      450          +289.6        +270.4
completion credit      500          +401.3        +379.9
dispatch ready         450          +263.8        +263.8
dispatch outputs       610          +302.8        +302.8
=====================  ===========  ============  ============

The reroute stage routed the 72 nets of the moved pins that have a load
(the 10 unread spare bits have none), with 65,147 nets held,
and its check found the same 8 corner-spacing errors as e1's sign-off::

   Pass 1: Corner Spacing on M2 at 209.3270 123.1740 between net:_12800_ net:cpl_data[60]
   Pass 1: Corner Spacing on M3 at 211.1220 117.3520 between net:cpl_data[16] net:net13477
   ...
   Pass 2: detailed routing left no violation
   Pass 2: no error on the nets routed here

``make eco-count`` against the base's final database::

   eco-count: 0 of 64173 cells changed (0.00%), at most 1925 allowed

Sign-off::

   SIGNOFF PASS hsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============  =====================================================
Check           Figures
==============  =====================================================
frozen          7 of 7: ports, logic, clock tree, outline, pins and pin
                order against the base's final database, with the 82
                completion pins excepted
slack           setup +17.2 ps at SS, +238.1 ps at TT, +298.7 ps at FF;
                hold +1.8 ps at SS, +3.0 ps at TT, +0.3 ps at FF, in
                both modes; shift setup +6.6 ns
sdc             the input and output delays of mode func hold against the
                ECO's port entries (580 ps for ``req_*`` and ``rsp_*``
                inputs, 610 ps for ``dsp_*`` outputs) at 3 corners
clocks          port registers within 23.3 ps of the mean arrival at SS,
                clock slew 44.7 ps at TT
routing, lvs    6 of 6 and 7 of 7; 0 router violations (e1: 8),
                485,667 um of signal wire, 733,825 vias
drc             no marker beyond the stock blocks' 18 rules
ir              1.10% of each rail, on the assumed macro power
equiv           6 of 6 against the base netlist
power           78.5 mW on the workload at TT
==============  =====================================================

The ECO's own checks passed: ``eco-count`` (above), the floorplan check in
its ECO mode (completion pins on the north edge, east of x 145.152 um, in
the pin order file's order), ``eco-port-budgets`` on the extracted ECO
layout (ingress inputs +127.9 ps at 580 ps, dispatch outputs +303.3 ps at
610 ps, completion inputs +276.8 ps, completion credit +381.0 ps),
``eco-slvt-share`` (6.2%), ``eco-scan-shift`` (a pattern through all 8
chains), ``eco-xcheck`` (no unknown control output) and ``eco-clock-report`` (2,805 port registers
within 30 ps of the mean arrival). ``make signoff`` ended::

   sign-off and project checks passed

``signoff run signoff/hsc_eco.toml --release`` then ended::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS hsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It started during the ECO's record run, about 35 minutes before that run
wrote the record. Its record check came over an hour after the record was
written, but whether sign-off read the file then or at the start was not
established. The two records differ only in the ECO's wire length
(485,667 um in r2's, 485,665 um in e1's).

``runs/layout-eco.png`` is the ECO revision's routed layout from this
run. Its thinnest margin is hold at FF, +0.3 ps from ``scan_in[2]`` to
the first flop of its chain, the same path as the base's +1.7 ps. The
data path is the same in both. The 1.4 ps come from the clock that the
input's external delay starts at: sign-off's FF hold report for the ECO
level launches it at 149.8 ps, the arrival at
``u_directory.gen_record[1].ecc_status[1]``, and the base's at 151.2 ps, at
``u_directory.done_pointer``. Why sign-off takes another reference
register at the ECO level was not traced.

What is open
------------

- Mutants 13 (the reset synchronizer's first stage never reset), 92 (a
  directory read condition), 98 and 104 (reset terms of two table rows'
  gate enables) survive. Each changes only what the specification leaves
  free: 13 releases the internal reset one edge early, inside the stated
  260 cycles; 92 delays when queued directory updates are read, which only
  moves completions that the interface exempts from the latency bounds; 98
  and 104 concern registers that are always written before they are read,
  and 104 can change ``dsp_data`` while ``dsp_valid`` is low. No test was
  written for them.
- The routed repair still keeps no hold margin. The thinnest hold is
  +1.7 ps at FF in the base.
- CI, ``.ci/run`` on 4087bf6 with 3 threads beside r2's flow, passed 5 of
  5 steps in 2,424 s, the function checks taking 2,272 s of it (most of
  that in building the bench). The last CI of a landing took 1,718 s. The
  20-minute aim is not met.
