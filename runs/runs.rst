Runs
====

Each row is one run of the flow or of a check that decided something. WNS,
TNS and hold are at the slow corner (SS, 0.63 V, 100 C) unless marked, in
ps, with 5% derates, 33 ps setup and 8 ps hold uncertainty. Before the
clock tree the clocks are ideal. Every figure that involves a memory
macro rests on its typical-only view and is an estimate. The record of
each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``s1`` (``s1-first-synthesis.rst``)
     - 9008f27
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not taken
   * - ``s2`` (``s1-first-synthesis.rst``)
     - bc9a2c6
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,838
   * - ``s3`` (``f3-signoff.rst``)
     - a35d20b
     - synthesis, with the way valid bits and heads in flops
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7,998
   * - ``p1`` (``p1-placement.rst``)
     - bc9a2c6 with d4ebbca's flow
     - detailed placement and repair
     - +24.6
     - 0
     - +17.9 / -9.9
     - 0.099 (placer), none (route estimate)
     - not routed
     - 7,806 (and 7,116 of macros)
   * - ``p2`` (``p2-placement.rst``)
     - d3fbe36 with 83f6d40's flow
     - detailed placement and repair
     - -48.7
     - -987.3
     - +22.5 / -9.6
     - 0.0998 (placer), none (route estimate)
     - not routed
     - 7,952 (and 7,116 of macros)

   * - ``p3`` (``p3-placement.rst``)
     - f9ba497 with bee0e3a's flow
     - stitching, detailed placement and repair
     - +23.0
     - 0
     - +18.5 / -9.5
     - 0.0995 (placer), none (route estimate)
     - not routed
     - 8,156 (and 7,116 of macros)
   * - ``c1`` (``c1-clock-tree.rst``)
     - bc9a2c6 with the stage scripts before bee0e3a
     - clock tree, setup and hold repair
     - +8.6
     - 0
     - not taken / -26.0
     - none (route estimate)
     - not routed
     - not taken
   * - ``g1`` (``g1-global-route.rst``)
     - bc9a2c6 with the stage scripts before bee0e3a
     - global route and repair
     - +8.5
     - 0
     - +15.5 / +11.2
     - none (19.3% usage)
     - not routed
     - not taken
   * - ``f1`` (``f1-first-signoff.rst``)
     - bc9a2c6 with bee0e3a's flow
     - detailed route, GDS, whole sign-off (FAIL, 21 passed)
     - -9.5 (signed off)
     - -9.9
     - +2.0 / +3.9 (signed off)
     - none
     - 133 (grid via stacks)
     - not taken
   * - ``f2`` (``f2-signoff.rst``)
     - f9ba497 with 5746d49's flow
     - detailed route, GDS, views, whole sign-off (FAIL, 24 passed)
     - -0.4 (signed off)
     - -0.4
     - +10.4 / +4.8 (signed off)
     - none (20.3% usage)
     - 0
     - 8,933 (and 7,116 of macros)
   * - ``g2`` (``f3-signoff.rst``)
     - 307b597 with 5746d49's flow
     - global route and repair (stopped there)
     - -18.1 (estimate)
     - -1,019.1
     - +17.0 / +9.6
     - none (20.8% usage)
     - not routed
     - not taken
   * - ``f3`` (``f3-signoff.rst``)
     - a35d20b
     - detailed route, GDS, views, whole sign-off (FAIL on three stale
       pending rows, 24 passed; ir open)
     - +12.8 (signed off)
     - 0
     - +18.1 / +3.7 (signed off)
     - none (21.1% usage)
     - 0
     - 10,102 (and 7,116 of macros)
   * - ``f4`` (``f5-signoff.rst``)
     - 5a24856
     - detailed route (stopped when the bench found fault V3)
     - -2.5 at global route (estimate)
     - -13.0
     - +26.3 / +7.7 at global route
     - none (19.5% usage)
     - not finished
     - not taken
   * - ``f5`` (``f5-signoff.rst``)
     - 0e12548 to a6eb981 (routed repair stage only)
     - GDS, views, whole sign-off (FAIL; the routed repair had taken the
       wires off 339 nets)
     - -13.1 (sign-off at the route stage)
     - -810.4
     - met / -3.2 (sign-off at the route stage)
     - none
     - 20,652 rule errors beyond stock blocks, 15 shapes missing from the GDS
     - not taken
   * - ``f6`` (``f6-signoff.rst``)
     - 495ed26 to 3f8ba7e (routed repair and reroute stages only)
     - GDS, views, whole sign-off (PASS, third pass)
     - +17.2
     - 0
     - +2.7 / +1.7
     - none
     - 0 beyond stock blocks, 0 router violations
     - 10,072 (sign-off's cell area)
   * - ``e1`` (``e1-eco.rst``)
     - 3f8ba7e, on f6's routed database
     - ECO revision: GDS, views, whole sign-off (FAIL on routing rules)
     - +17.2
     - 0
     - +1.8 / +0.3
     - not run (82 nets routed again)
     - 0 beyond stock blocks; 8 corner-spacing errors in sign-off's routing check
     - 10,072 (no cell changed)
   * - ``r1`` (``r2-release.rst``)
     - 20fb6df to 4087bf6
     - whole flow, both levels signed off (PASS), base release (PASS); ECO release cut off by a machine stop, logs lost
     - +17.2
     - 0
     - +2.7 / +1.7
     - none
     - 0 beyond stock blocks, 0 router violations
     - 10,072 (sign-off's cell area)
   * - ``r2`` base (``r2-release.rst``)
     - 4087bf6
     - whole flow from a clean checkout and an empty folder, GDS, views, whole sign-off (PASS) and release (PASS)
     - +17.2
     - 0
     - +2.7 / +1.7
     - none
     - 0 beyond stock blocks, 0 router violations
     - 10,072 (sign-off's cell area)
   * - ``r2`` ECO (``r2-release.rst``)
     - 4087bf6, on r2's base database
     - ECO revision: GDS, views, whole sign-off (PASS) and release (PASS)
     - +17.2
     - 0
     - +1.8 / +0.3
     - not run (72 nets routed, 8 of them twice)
     - 0 beyond stock blocks, 0 router violations
     - 10,072 (no cell changed)

Runs of the 1.0 GHz speed grade, level ``hsc_1g``, at a 1.000 ns clock
(record ``g1-grade.rst``; numbered apart from the base revision's runs):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - SLVT share
   * - ``r2`` at 1.0 ns
     - 4087bf6 (r2's routed base database, timed with the grade's constraints)
     - path classes at 1.0 ns
     - -93.8
     - -191,438
     - not timed
     - none
     - 0 beyond stock blocks
     - 6.2%
   * - ``g1``
     - 15b2bbb
     - placement; grade's bench
     - -45.6 (repair), -69.4 by class
     - not kept
     - not timed
     - not run
     - not routed
     - 6.8%
   * - ``g2``
     - 15b2bbb with place.patch in work (SLVT swap without new estimates)
     - placement (stale estimates)
     - -126.6
     - not kept
     - not timed
     - not run
     - not routed
     - 28.0%
   * - ``g3``
     - 15b2bbb with place.patch and cts.patch in work (taps at the groups)
     - placement, tree (stopped)
     - -6.5 (report), +20.5 (repair)
     - -124
     - not timed
     - not run
     - not routed
     - 28.0%
   * - ``g4``
     - 15b2bbb with cts.patch in work (buffers beside the tree's drivers)
     - global routing
     - -38.5
     - -9,500
     - tree: +19.3 / +11.6; global routing not kept
     - none
     - not routed
     - not kept
   * - ``g5``
     - 24d3971
     - global routing; detailed route cut off by a machine stop
     - +2.1
     - 0
     - +22.2 / +11.6
     - none
     - not routed
     - 24.9%
   * - ``g6``
     - f259281, reroute and later from 18831ef
     - whole flow, GDS, views, whole sign-off (PASS, 28 checks)
     - +9.8
     - 0
     - +1.6 / +3.7
     - none
     - 0 beyond stock blocks, 0 router violations
     - 24.9%
   * - ``g7``
     - e74af5b, views from c06aec3
     - release 1.1: whole flow from a clean clone and an empty folder, GDS, views, whole sign-off (PASS, 28 checks) and release (PASS, 29 checks)
     - +9.8
     - 0
     - +1.6 / +3.7
     - none
     - 0 beyond stock blocks, 0 router violations
     - 24.9%

Runs of release 1.2 (records ``q1-spares.rst`` and ``r3-release.rst``; hold at SS / FF, sign-off's):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - SLVT share
   * - ``q1`` base
     - 3c89aec to 4e41932
     - whole flow with spares, sign-off (PASS, 28 checks), every project check
     - +9.0
     - 0
     - +14.6 / +1.7
     - none
     - 0 beyond stock blocks, 0 router violations
     - 5.7%
   * - ``q1`` ECO
     - 4e41932, on q1's base database
     - ECO revision, sign-off (PASS, 29 checks), every project check but the view check (2.03 ps against 2.0)
     - +9.0
     - 0
     - +11.7 / +7.2
     - not run (84 nets rerouted)
     - 0 beyond stock blocks, 0 router violations
     - 5.7% (3,726 of 64,921)
   * - ``q1`` grade
     - 3c89aec to 4e41932
     - whole flow with spares, sign-off (PASS, 28 checks); clock report fails (+42.8 ps against 30)
     - +8.7
     - 0
     - +19.5 / +2.2
     - none
     - 0 beyond stock blocks, 0 router violations
     - 25.0%
   * - ``r3`` base
     - 7d6b4d2, reroute and later from 74849ac
     - release 1.2: whole flow from a clean clone and an empty folder, sign-off (PASS, 28 checks), every project check, release PASS, 29 checks
     - +8.6
     - 0
     - +11.6 / +6.5
     - none
     - 0 beyond stock blocks, 0 router violations
     - 5.8%
   * - ``r3`` ECO
     - 74849ac, on r3's base database
     - release 1.2: ECO revision, sign-off (PASS, 29 checks), every project check, release PASS, 30 checks
     - +8.6
     - 0
     - +11.6 / +6.5
     - not run (73 nets rerouted)
     - 0 beyond stock blocks, 0 router violations
     - 5.8%
   * - ``r3`` grade
     - 7d6b4d2, reroute and later from 74849ac
     - release 1.2: whole flow from a clean clone and an empty folder, sign-off (PASS, 28 checks), every project check, release PASS, 29 checks
     - +13.0
     - 0
     - +17.5 / +2.5
     - none
     - 0 beyond stock blocks, 0 router violations
     - 25.0%
   * - ``m2`` (``m2-mutants.rst``)
     - 2a5f562
     - signoff mutants, bench and coverage
     - 30 of 30 and 18 of 20 caught; 98 and 104 argued equivalent
     -
     -
     -
     -
     -

Bench and unit runs that decided something:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it measured
     - Result
   * - ``d1`` (``d1-directory-throughput.rst``)
     - 9008f27, directory unit bench
     - directory updates a cycle under a lookup every cycle
     - 0.52, then 0.61 with a queue for each bank
   * - ``b1``
     - 3709bb3
     - ``make test``: lock, design, bench, coverage, mutants
     - design, bench, coverage and mutants pass (the lock was not beside
       that checkout); 999.8 messages per 1,000 cycles, latencies 7 and 6,
       27 of 30 and 16 of 20 mutants, coverage 99.7% of lines and 99.3%
       of branches
   * - ``m1`` (``m1-mutants.rst``)
     - cc65cc1
     - signoff mutants
     - 23 of 30 and 13 of 20 caught, under the bars of 26 and 14; 27 and
       16 after four added cases

Runs of release 1.3, the error overflow change on release 1.2's final databases (records ``t1-trial.rst`` and ``f1-fix.rst``; hold at SS / FF, sign-off's):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - SLVT share
   * - ``t1`` trial
     - b7c18b5 to e932675, on r3's base database
     - flag and output bit alone, routed at the fourth attempt; equiv and rtl PASS, frozen FAIL on its layers (M1 to M5 listed, then M6 and V5 changed)
     - +207.8 (the change's paths, before routing)
     -
     - +82.5 / +37.9 (the change's paths, before routing)
     - not run (24 nets rerouted)
     - not run
     -
   * - ``f1`` hsc_fix
     - 98f6419, on r3's base database
     - the whole change, routed (31 nets, M1 to M7), sign-off (PASS, 29 checks), every project check
     - +8.6
     - 0
     - +11.6 / +6.5
     - not run (31 nets rerouted)
     - 0 beyond stock blocks
     - 5.8%
   * - ``f1`` hsc_eco_fix
     - 98f6419, on r3's ECO database
     - routed (31 nets), final stage, slow view and ECO budgets (PASS, dispatch outputs +297.0 at ``dsp_data[26]``), not signed off
     - +8.6 (before routing, r3's extraction)
     - 0
     - +12.8 / +6.5 (before routing)
     - not run
     - not run
     -
   * - ``f1`` hsc_1g_fix
     - e954164, then 5f3213c, on r3's grade database
     - first route ended on two blockage shorts in pass 4; with both held nets released, routed (33 nets, M1 to M6) and final stage written, not signed off
     - +13.0 (before routing, r3's extraction)
     - 0
     - +17.3 / +2.5 (before routing)
     - not run
     - not run
     -

Run n1, ``scan_en`` timed in the shift mode and the latency goals over every case (record ``n1-scan-enable.rst``; hold at SS / FF, sign-off's):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - SLVT share
   * - ``n1`` base
     - f5b2f97, signed off at 44e16d5
     - whole flow from a clean clone and an empty folder, sign-off (OPEN: 27 checks passed, goals open on the two latencies), project checks but the clock report (+30.6 ps against 30)
     - +13.7
     - 0
     - +14.4 / +6.2
     - none
     - 0 beyond stock blocks, 0 router violations
     - 6.0%
   * - ``n1`` ECO
     - 1c71b5e, on n1's base database
     - repair (1 cell moved, no hold miss); route stage stopped in its fourth and last pass on a 2 nm short, not signed off
     - +13.7 (before routing, the base's extraction)
     - 0
     - +12.9 / +6.2 (before routing)
     - not run (74 nets rerouted)
     - 1 short left by the route stage
     - not measured
   * - ``n1`` grade
     - f5b2f97, signed off at 44e16d5
     - whole flow from a clean clone and an empty folder, sign-off (OPEN: 27 checks passed, goals open on the two latencies), every project check
     - +10.5
     - 0
     - +22.3 / +2.2
     - none
     - 0 beyond stock blocks, 0 router violations
     - 25.0%

Run n2, the ECO revision's route stage again (record ``n2-eco-route.rst``; hold at SS / FF, sign-off's):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - SLVT share
   * - ``n2`` base
     - b0faef9, on n1's build folder
     - reroute to sign-off; SIGNOFF FAIL because a routing tile was killed for memory (exit -9), 26 checks passed, goals open; project checks as in n1
     - +13.7
     - 0
     - worst +6.2 (at FF)
     - none
     - routing check not finished
     - 6.0%
   * - ``n2`` ECO
     - b0faef9, on n2's base database
     - repair as in n1; route stage reached pass 6 of 8, whose check session was killed for memory
     - +13.7 (before routing, the base's extraction)
     - 0
     - +12.9 / +6.2 (before routing)
     - not run
     - 1 error after pass 5, pass 6 not checked
     - not measured
   * - ``n2`` grade
     - b0faef9, on n1's build folder
     - reroute to sign-off (OPEN: 27 checks passed, goals open on the two latencies), every project check
     - +10.5
     - 0
     - worst +2.2 (at FF)
     - none
     - 0 beyond stock blocks, 0 router violations
     - 25.0%

Run n3, the ECO revision of the new base (record ``n3-eco-revision.rst``; hold at SS / FF, sign-off's):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (SS / FF)
     - Overflow
     - DRC
     - SLVT share
   * - ``n3`` base
     - 3f3437f, signed off at 3c15a7e, on n2's build folder
     - reroute to sign-off (OPEN: 27 checks passed, goals open on the two latencies), project checks but the clock report (+30.6 ps against 30)
     - +13.7
     - 0
     - +14.4 / +6.2
     - none
     - 0 beyond stock blocks, 0 router violations
     - 6.0%
   * - ``n3`` ECO
     - 3f3437f, signed off at 3c15a7e, on n3's base database
     - repair (1 cell moved), route stage clean in pass 6 of 8, sign-off (OPEN: 28 checks passed, goals open on the two latencies), project checks but the clock report (+30.6 ps against 30)
     - +13.7
     - 0
     - +14.4 / +6.2
     - none
     - 0 beyond stock blocks, 0 router violations
     - 6.0%
   * - ``n3`` grade
     - 3f3437f, signed off at 3c15a7e, on n2's build folder
     - reroute to sign-off (OPEN: 27 checks passed, goals open on the two latencies), every project check
     - +10.5
     - 0
     - +22.3 / +2.2
     - none
     - 0 beyond stock blocks, 0 router violations
     - 25.0%
