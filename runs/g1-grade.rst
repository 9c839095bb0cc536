g1 to g5: the 1.0 GHz grade's first runs
=========================================

These runs start the 1.0 GHz speed grade, level ``hsc_1g``: the base
revision's RTL, floorplan, pins and scan at a 1.000 ns clock at SS, with
the base's port budgets (450 ps in, 500 ps out). They read release 1.0's
layout at the new period, class by class, then take the grade through
synthesis, placement and the clock tree with the changes that the classes
called for. Every figure is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 33 ps of setup uncertainty, unless marked. Figures that involve
a memory macro rest on its typical-only view and are estimates.

How the grade is built
----------------------

The grade leaves every input of the released levels' stages as it is at
release 1.0 (commit 4087bf6). ``make 1g-STAGE`` lays a copy of the flow in
``build/hsc_1g/tree`` (``flow/hsc_1g/tree.sh``) and runs the base's
``flow/flow.mk`` there on ``build/hsc_1g``:

- ``flow/config.tcl`` in the copy is the base's followed by
  ``flow/hsc_1g/settings.tcl`` (synthesis period, SLVT share at placement,
  registers clocked early);
- ``constraints/func.sdc`` in the copy is ``constraints/hsc_1g/func.sdc``,
  which ``flow/hsc_1g/derive.sh`` writes from the base's, changing only the
  period (1,000 ps) and the reset pin's bound (1,000 ps); the same script
  writes the grade's design description ``designs/hsc_1g.json`` (clock
  1.000 ns), and ``make grade-derived`` fails on any other difference (its
  bad case, a description left at 1.111 ns, fails as it must);
- the grade's changes to base scripts are patches, applied without fuzz:
  ``place.patch`` (SLVT first, early clocks at placement),
  ``cts.patch`` (early clocks on the built tree) and ``repair.patch`` (a
  2 ps hold margin in the routed repair).

Release 1.0's layout at 1.0 ns
------------------------------

Run r2's routed and extracted base database, timed with the grade's
constraints (``scripts/path_classes.tcl``, which assigns each failing
endpoint to the first class that its launching register and endpoint
match):

::

   Design: WNS -93.8 ps, TNS -191438.4 ps, 5699 endpoints counted
   class                                                               worst ps   ends      TNS ps  LVT %
   busy stage to the dispatch slots' gate enables                         -92.3     64     -4688.2   21.1
   busy stage to other clock-gate enables                                 -85.3    391    -22430.1   28.8
   busy stage to registers                                                -90.1   3308   -114477.1   29.6
   dispatch read pointer to the gather registers                          -93.8     16     -1201.9   97.6
   macro outputs                                                              -      0           -      -
   macro inputs                                                           -84.7     73     -2584.5   69.8
   completion and parking lists to the state cache and next pointers      -87.0    893    -25219.5   93.0
   directory ECC and compare                                              -77.1    117     -3114.2   88.7
   queue reads and replays to issue, table and payload                    -68.5    823    -17565.1   73.7
   input ports                                                                -      0           -      -
   output ports                                                               -      0           -      -
   other                                                                  -26.7     14      -157.8   86.2

LVT % is the share of LVT cells on the failing paths of the class; over
all failing paths it was 44%, while the whole layout had 6.2% SLVT. The
port paths keep their time at 1.0 ns (no port endpoint fails), as the plan
expects. The macros' outputs do not fail; their inputs fail only through
the ingress queues' read pointers.

By launching register, the busy stage's message line (``busy_line``, 40
registers) starts 2,745 of the failing endpoints (TNS -102 ns), the ways'
last write sets (``last_set_q``, 24) 1,018 (-40 ns), the parking lists'
arm counters 867, the response queue's read pointer 439 and the replay
index 404. Timed at their own inputs and outputs, several of these
registers have time to give:

::

   registers                                  inputs (D)   outputs (Q)   clock arrival
   busy_line (40)                               +518.4        -92.3       240 to 293 ps
   u_state_cache.g_way*.last_set_q (24)         +541.0        -90.1       298 to 300 ps (gated)
   u_state_cache.g_list*.arms (192)              -70.6        -62.9
   u_ingress.u_response_queue.read_pointer (3)  +196.8        -84.7
   u_ingress.u_request_queue.read_pointer (3)   +261.7        -66.2
   replay_index (7)                               +6.7        -76.5
   u_dispatch.read_pointer (4)                  +388.4        -93.8
   u_completion.u_queue.read_pointer (2)         +15.4        -87.0
   u_directory.lookup_line_3 (40)               +545.6        -60.4       (gated)

Where the 95 to 110 ps come from
--------------------------------

- Synthesis at 1.0 ns gives nothing by itself (run g1): ABC mapped the
  same netlist at ``-D 1000`` as at ``-D 1111`` (55,575 cells, 5,905 SLVT),
  since its own delay figure for the flat netlist, 14.8 ns, lies far above
  either target, so it maps for the least delay in both.
- SLVT on the critical paths. The failing paths are 44% LVT, and an LVT
  cell's SLVT twin is faster with the same footprint. The grade's placement
  swaps every logic cell to SLVT, repairs, and returns the cells with the
  most slack to LVT until 28% of the cells are SLVT, which leaves room
  within the limit of 32% for the later stages' own swaps.
- Early clocks for the registers that launch the worst paths and have time
  at their inputs: busy_line, the two ingress queues' read pointers and the
  dispatch read pointer (leads of 70 to 90 ps asked). The last write sets
  and the third lookup stage sit behind clock gates whose enables are
  themselves critical, so they are left.
- The clock-gate enables. A gate's clock pin arrives about its own delay
  before its registers, so a gate enable fed by the busy stage loses about
  60 to 90 ps against a register endpoint (the worst slot gate in r2's layout
  was clocked at 233.6 ps against 321.0 ps at its launching register). The
  early busy-stage clock gives that back to the gate enables too.

Runs
----

g1: the base flow at 1.0 ns
  Synthesis as above. Placement on the base floorplan with scan, clock
  gates, derates and uncertainty: repair ended at -45.6 ps (with its 20 ps
  margin) on 5,638 endpoints, SLVT 6.8% (3,909 of 57,465). Timed by class
  on the placed database (ideal clocks, no clock-gate lead): WNS -69.4 ps,
  625 endpoints, all launched by the busy stage (worst
  ``u_state_cache.g_way[2].last_set_q[2]`` to ``line_valid[30]``). The
  grade's bench (sign-off ``bench`` on ``signoff/hsc_1g.toml``) passed 15 of
  15 items, every run given ``+period_ns=1``: 999.6 messages per 1,000
  cycles, latencies 7 and 6.

g2: SLVT first, without new estimates
  39,544 logic cells were swapped to SLVT before repair, but the repair read
  parasitics estimated before the swap and found no violation, and the
  share was then cut to 28% by stale slacks: the placement report read
  -126.6 ps (ideal clocks). Parasitics are now estimated again after every
  swap.

g3: SLVT first, early clocks tapped at the groups
  Repair after the SLVT swap took 3,076 endpoints to +16.2 ps; back at 28%
  SLVT (16,077 of 57,419), a second repair left +20.5 ps (ideal clocks, with
  the clock-gate and early-clock leads set as latencies). Timed with only
  the leads that the tree can give (no lead on the gated groups): +12.2 ps,
  no failing endpoint. The placement report (ideal clocks, no leads) read
  -6.5 ps, TNS -124 ps, 52.0% utilization, ingress inputs +217 ps. On the
  tree, each early group was tapped from a net high up at the group's
  place; the long taps loaded those nets, and 13 port registers came 37 to
  51 ps after the mean arrival (limit 30). Stopped in the clock tree's
  repair.

g4: early clocks from beside the tree's drivers
  Each early group now gets two buffers, the first beside the driver of
  the net it taps, the second at the group. The port registers stayed
  within 23.1 ps of the mean after the tree. Early arrivals against a
  register mean of about 305 ps: busy_line 198 to 260 ps, the response
  queue's read pointer 238 to 241, the request queue's 265, the dispatch
  read pointer 231. The clock tree stage's repair started at -50.8 ps on
  2,584 endpoints under its 20 ps margin (g3: -66.8 on 2,963) and ended at
  -33.8; after hold repair (3,014 cells resized or added, against 5,487 in
  r2) the stage read -33.2 ps at SS, TNS -2.7 ns, hold +19.3 ps at SS and
  +11.6 at FF, on placement estimates (r2: +12.0). The worst paths now
  started at the ways' write valid bits (``u_state_cache.last_valid``,
  clocked at 352 ps, 51 ps after the mean, with +195 ps at their inputs),
  then at the ways' last write sets (-30.6, behind their clock gates, whose
  enables had +41 ps) and at the replay index (-5.5, +192 at its inputs).
  Global routing with repair ended at -38.5 ps, TNS -9.5 ns on 761
  endpoints (r2: +0.5 ps), 724 of them launched by ``last_valid``: too far
  from met to route.

g5: the write valid bits, the replay index and the last write gates early
  Three more groups on the list: the ways' write valid bits (60 ps), the
  replay index (30 ps) and the clock gates of the ways' last write
  registers (30 ps, their registers coming early with them); busy_line's
  lead was raised to 100 ps. On the tree: busy_line at 198 to 244 ps, the
  write valid bits at 258.5 (from about 344), the replay index at 277 to
  284 (from about 331), the last write gates at 232 to 247 (from about 280),
  against a register mean of 301.1 ps; port registers within 25.5 ps. The
  clock tree stage's repair ended at -0.3 ps on 32 endpoints under its
  margin, and the stage read -1.8 ps at SS (TNS -1.8 ps, two endpoints, a
  slot gate's enable), hold +21.2 ps at SS and +11.7 at FF.
  Global routing with repair started at -51.6 ps on 1,285 endpoints under
  its 30 ps margin (g4: -71.7 on 4,509), and the stage read +2.1 ps at SS,
  TNS 0, hold +22.2 ps at SS and +11.6 at FF (r2: +0.5 ps), with no
  overflow (20.1% of the routing resources used, M2 33.3%, M3 31.5%). By
  class, on the global routing estimate (endpoints under 60 ps):

  ::

     class                                                               worst ps   ends
     busy stage to the dispatch slots' gate enables                           2.5     64
     busy stage to other clock-gate enables                                   6.8    373
     busy stage to registers                                                  9.0   1847
     dispatch read pointer to the gather registers                              -      0
     macro outputs                                                              -      0
     macro inputs                                                            30.0     16
     completion and parking lists to the state cache and next pointers       20.8      4
     directory ECC and compare                                               28.4     33
     queue reads and replays to issue, table and payload                     25.5    177
     input ports                                                                -      0
     output ports                                                               -      0
     other                                                                   25.4     47

  ("-": no endpoint of the class under 60 ps.) g5 went on to detailed
  routing.
