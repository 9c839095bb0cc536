n3: the ECO revision of the new base, routed and signed off
=============================================================

n3 ran the flow from the reroute stage on at commit 3f3437f, on the build
folder of runs n1 and n2, and signed off every level at 3c15a7e (which
changes documents and the limits' comments alone). It is the first run
that builds the ECO revision ``hsc_eco`` of n1's base: its route stage,
unchanged since b0faef9, ran with no sign-off beside it and ended clean in
its sixth pass. The base and the 1.0 GHz grade gave n1's figures again.
No level is signed off: the two latency goals stay open at every level.

Run
---

3f3437f changes a comment of ``flow/reroute.tcl``, so its stamp redid the
reroute, final and view stages at every level. Each stage ran at 8 threads
(the grade's at 6, its views and the sign-offs at 4). The ECO route held a
lock that kept the sign-offs off the machine while it ran.

The base's first views stage failed on a SPEF syntax error: ``make eco``,
started beside it, rebuilds the base's slow and fast views, and both makes
wrote ``build/hsc/final/hsc_slow.spef`` at once. The base's views were made
again once the ECO's make had passed them. Two makes on the same level's
files must not run side by side.

Base and grade
--------------

The base's reroute stage took two passes and the grade's routed no net,
as in n1 and n2. Sign-off's figures are n1's at both levels, and
``runs/signoff.csv`` did not change:

- ``signoff run signoff/hsc.toml --record``: SIGNOFF OPEN, 27 checks
  passed; open: goals (``bench_max_msg_latency`` 47 against 7,
  ``bench_max_wake_latency`` 24 against 6). Setup +13.7 ps at SS, hold
  +6.2 ps at FF, 487,773 um of signal wire, 79.0 mW. Project checks: the
  clock report fails as in n1 (2 port register pins +30.6 ps from the
  mean arrival at SS against 30); the floorplan, the ``scan_en`` report
  (hold +20.0 ps at FF on 13,385 SE pins), X checks, ECO budgets (+134.8
  ps at 580 ps, +307.1 ps at 610 ps), SLVT share, scan shift, spare report
  and view check passed.
- ``make 1g-signoff``: SIGNOFF OPEN, 27 checks passed; open: goals (47 and
  24). Setup +10.5 ps at SS, hold +2.2 ps at FF, 491,551 um, 88.9 mW. Every
  project check passed.

ECO revision
------------

The repair matched n1's and n2's: the 82 completion pins and
``cpl_credit``'s port buffer moved, no cell added, resized or removed, the
clock tree kept, setup +13.7 ps and hold +12.9 ps at SS and +6.2 ps at FF
on the base's extraction. The route stage (1,235 s) took six passes::

   Pass 1: 73 nets are routed by this stage
   Pass 1: detailed routing left no violation
   ... 10 corner spacings in the check
   Pass 2: violation between cpl_data[22] and the held net9077
   Pass 2: Short on M2 at 210.9160 117.2690 between cpl_data[49] and 1 blockages of an earlier pass, taken off
   Pass 2: the held net9080 of that blockage's error released
   Pass 2: 2 held nets released and routed again in the next pass
   ...
   Pass 6: 75 nets are routed by this stage
   Pass 6: detailed routing left no violation
   Pass 6: Lef58EolKeepOut on M2 at 208.2190 117.0000 between net9080 and a blockage of an earlier pass, which comes off
   Pass 6: no error on the nets routed here

Passes 1 to 5 left 10 errors in the check, 2 router violations, then 8, 1
and 1 in the check, as in n2. Pass 6's check (which n2 lost to the kernel's
memory killer) found only errors against blockages of earlier passes,
which are removed before the database is saved. Sign-off's DRC and LVS of
the saved layout decide whether that holds.

``make eco-signoff`` (``signoff run signoff/hsc_eco.toml --record``, then
the project's checks): SIGNOFF OPEN, 28 checks passed; open: goals (47 and
24, as at the base); not applicable: antenna, rebuilt, levels, faults,
record. DRC 3 of 3 (the deck ran on 71 of the die's 352 windows; its
54,977 markers lie in 18 rules that stock blocks break too), LVS 7 of 7, routing 0 violations, 0 shorts and 0 opens of 65,647 nets, and
frozen 7 of 7 (ports, logic, clock tree, outline, pins and pin order, the
82 completion pins excepted) passed. Slack in ps at SS / TT / FF: setup in
the functional mode +13.7 / +244.7 / +302.7, in the shift mode +6,018 /
+6,215 / +6,323; hold +14.4 / +13.1 / +6.2 in both modes. Clock slew 34.0
ps at TT, IR drop 1.11% VDD and 1.10% VSS, 489,747 um of signal wire,
79.0 mW, mutants 30 of 30 and 18 of 20.

Project checks: the clock report fails as at the base, on the base's tree
(2 pins +30.6 ps at SS against 30). The others passed: ECO count (1 of
65,321 cells changed, ``cpl_credit``'s port buffer moved; at most 1,959),
floorplan (82 completion pins in order on the north edge), ECO budgets
(ingress inputs +134.8 ps at 580 ps, dispatch outputs +307.1 ps at 610
ps, completion inputs +252.3 ps), SLVT share (6.0%, 3,895 of 64,912),
scan shift (8 chains, 13,385 flops), X checks, ``scan_en`` report (hold
+20.0 ps at FF on 13,385 SE pins), spare report (972 cells in 81 clusters,
unchanged) and view check (2,476 port checks within 0.96 ps).

Not run or not checked
----------------------

- ``--release`` at any level, since the latency goals are open.
- The base's clock report miss stands; mending it needs a new clock tree.
- CI was not run locally for this landing.
