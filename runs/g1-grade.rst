g1 to g7: the 1.0 GHz grade's runs
==================================

These runs build the 1.0 GHz speed grade, level ``hsc_1g``: the base
revision's RTL, floorplan, pins and scan at a 1.000 ns clock at SS, with
the base's port budgets (450 ps in, 500 ps out). They read release 1.0's
layout at the new period, class by class, take the grade through
synthesis, placement and the clock tree with the changes that the classes
called for, then route it and sign it off (g6) and rebuild it in a clean
checkout for release 1.1 (g7). The grade's runs are numbered apart from
the base revision's: g1 here is not the base's global-route run g1 of
``g1-global-route.rst``. Every figure is at the slow corner (SS, 0.63 V, 100 C) with 5%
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
  ``cts.patch`` (early clocks on the built tree), ``repair.patch`` (a
  2 ps hold margin in the routed repair) and ``reroute.patch`` (a held
  net that a new pin lies under is released and routed again, from g6 on).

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

g6: routed and signed off
  The first run of the grade on a new machine, from an empty build folder,
  at the content of commit f259281 (``make THREADS=12 1g-signoff``). Every
  stage through global routing repeated g5 to the figure (placement
  +20.4 ps, tree -1.8 ps, global routing +2.1 ps, hold +22.2 ps at SS and
  +11.6 at FF), as the flow repeats exactly at a fixed thread count.
  Detailed routing took 39 minutes and left no violation. The routed
  repair swapped no cell for setup (+9.7 ps at SS on the flow's own
  extraction) and added two hold buffers for scan-in endpoints under its
  2 ps margin at FF (-0.6 and -0.2 ps), leaving hold +3.9 ps at FF.

  The reroute stage then stopped: one buffer's pin lay under the M2 wire
  of a gated clock leaf (``u_ingress.u_request_queue.g_entry[5].entry_clk``),
  which the stage holds as special wiring, and the router left the one
  short after 40 iterations. The base revision's reroute has the same
  weakness (its repair comment records a routing error to a held wire in
  run f6); it is left there, since a change of the base script would
  rebuild the released levels. The grade's ``reroute.patch`` releases each
  held net in a violation with a net of the stage, gives it and the
  stage's nets their guides from the first pass, and routes and checks
  them in the next pass; any other violation still stops the stage. In g6
  pass 2 routed the five nets clean, the checker then found four M4
  end-of-line errors on one of them, and pass 3 routed it clean around a
  blockage: its checker found 65 errors in its window, all between held
  nets, which it sees as special wiring, and none on the nets routed here;
  sign-off's routing and DRC checks passed. The final, GDS, views and sign-off stages followed, from
  commit 18831ef's flow.

  Sign-off (``signoff run signoff/hsc_1g.toml --record``): SIGNOFF PASS,
  28 checks passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record. The project's checks passed (clock report, floorplan,
  X checks on the synthesized and final netlists, SLVT share, scan shift
  through the 8 chains of 13,304 flops); the ECO budget check, then still
  in the grade's list of checks, failed at 580 ps, and the 1.0 GHz grade
  now reports it as information (below, and ``make 1g-signoff`` from
  commit e74af5b).

Before and after
----------------

Run r2 is release 1.0 at 1.111 ns (its sign-off report); g6 is the grade
at 1.000 ns (``build/signoff/hsc_1g/report.json`` of g6). Slack in ps.

::

   figure                                  r2 at 1.111 ns            g6 at 1.000 ns
   setup func SS / TT / FF                 +17.2 / +284.5 / +401.0    +9.8 / +222.5 / +269.3
   setup shift SS / TT / FF                +6598 / +6706 / +6762      +6578 / +6696 / +6762
   hold func SS / TT / FF                  +2.7 / +3.0 / +1.7         +1.6 / +5.0 / +3.7
   hold shift SS / TT / FF                 +2.7 / +3.0 / +1.7         +1.6 / +5.0 / +3.7
   SLVT share, final                       6.2%                       24.9% (16,154 of 64,877)
   SLVT share, synthesized                 10.6%                      10.6% (5,905 of 55,563)
   cells after synthesis                   55,565                     55,565
   placed cells (sign-off)                 64,163                     65,195
   utilization (sign-off)                  54.2%                      54.5%
   signal wire                             483,646 um                 487,636 um
   clock slew at TT                        44.7 ps                    33.8 ps
   port registers against the mean, SS     +23.3 ps                   +26.5 ps (sign-off), +24.5 (clock report)
   mean clock arrival at SS                (not kept)                 278.9 ps
   power on the workload at TT             78.5 mW                    88.3 mW (leakage 1.55 mW)
   static IR drop VDD / VSS                1.10% / 1.10%              0.93% / 1.22%
   bench                                   999.6 msgs/kcycle, 7 and 6 999.6 msgs/kcycle, 7 and 6
   mutants, all / control                  29 of 30 / 17 of 20        29 of 30 / 17 of 20

The grade's figures that involve a memory macro (every setup path into or
out of one, power and IR drop, which take the macros' power as assumed)
rest on the typical-only macro views and are estimates. The power is
higher by the clock (1.0 against 0.9 GHz) and the SLVT cells' leakage.

The thinnest margins:

- Setup, +9.8 ps at SS: ``u_state_cache.g_way[3].last_set_q[3]`` to the
  clock-gate enable ``u_dispatch.g_slot[9].u_gate.u_cell_clone_3/ENA``, the
  busy stage to the dispatch slots' gate enables, the class that the plan
  names as the base revision's worst at global routing. The gate's clock pin arrives ahead of its
  registers, and the enable's launching register sits behind the ways'
  last-write clock gates, which the grade clocks only 30 ps early.
- Hold, +1.6 ps at SS (both modes): ``scan_in[1]`` to the first flop of a
  scan chain, ``u_ingress.u_response_queue.entry[816]/SI``. An input with
  no external hold delay meets the register's clock at its full insertion
  (278.9 ps mean at SS against 170.9 at FF), so SS, not FF, is the hold
  corner of the scan inputs. The routed repair keeps its 2 ps margin at FF
  only (+3.7 ps there at sign-off); at SS the margin is 1.6 ps. This is
  listed as a weakness: the repair does not look at SS hold.

Port budgets that sign-off applied (its effective constraints of mode
func at SS, ``timing/func/SS/effective.sdc``): ``set_input_delay -max
0.450`` and ``-min 0`` on all 382 inputs, ``set_output_delay -max 0.500``
and ``-min 0`` on all 236 outputs, each with ``-reference_pin`` at the
clock pin of ``u_ingress.u_request_queue.entry[234]``, the register whose
arrival is the mean.

The ECO revision's budgets on the grade, as information (the ECO budget
check on g6's final database, on its own extraction at SS)::

   eco-budgets: ingress input 580 ps, dispatch output 610 ps
   eco-budgets: ingress inputs     worst setup slack     -1.8 ps at u_ingress.u_request_queue.count[3]$_SDFF_PN0_/D, 1 failing endpoints
   eco-budgets: completion inputs  worst setup slack    220.0 ps at u_completion.u_queue.count[2]$_SDFF_PN0_/D, 0 failing endpoints
   eco-budgets: dispatch ready     worst setup slack    153.9 ps at u_dispatch.u_skid_gate.u_cell_clone_1/ENA, 0 failing endpoints
   eco-budgets: dispatch outputs   worst setup slack    144.1 ps at dsp_valid, 0 failing endpoints
   eco-budgets: credit outputs     worst setup slack    276.6 ps at cpl_credit, 0 failing endpoints

So the grade would miss the ECO revision's ingress budget by 1.8 ps on one
endpoint (the request queue's count), and meets the dispatch output budget
with 144 ps. The ECO revision of the grade is not built.

By class at the final database (``make 1g-path-classes CLASS_STAGE=final``
with ``CLASS_SLACK_PS=60``, on the flow's extraction at SS; endpoints under
60 ps, none under 0)::

   Design: WNS 9.7 ps, TNS 0.0 ps, 1875 endpoints counted
   class                                                               worst ps   ends  LVT %
   busy stage to the dispatch slots' gate enables                           9.7     64   19.4
   busy stage to other clock-gate enables                                  15.9    304   24.0
   busy stage to registers                                                 19.3   1162   21.8
   dispatch read pointer to the gather registers                           43.2      3   46.9
   macro outputs                                                              -      0      -
   macro inputs                                                            21.1     26   34.2
   completion and parking lists to the state cache and next pointers       17.5      6   74.7
   directory ECC and compare                                               21.6     22   67.6
   queue reads and replays to issue, table and payload                     20.6    241   26.3
   input ports                                                                -      0      -
   output ports                                                               -      0      -
   other                                                                   10.8     47   89.8

Against r2 timed at 1.0 ns (above), each class gained 80 to 137 ps: the
busy stage's three classes from -92.3, -85.3 and -90.1 to +9.7, +15.9 and
+19.3, the dispatch read pointer from -93.8 to +43.2, the completion
lists from -87.0 to +17.5, directory ECC and compare from -77.1 to +21.6,
queue reads from -68.5 to +20.6. How each was fixed:

- Busy stage (all three classes): SLVT first at placement (the failing
  paths were 44% LVT in r2; 19 to 24% LVT here), and early clocks on its
  launching registers: ``busy_line`` 100 ps, the ways' write valid bits
  60 ps, the ways' last-write clock gates 30 ps.
- Dispatch read pointer to the gather registers: a 90 ps early clock on
  ``u_dispatch.read_pointer`` (+388 ps at its inputs in r2).
- Macro inputs and queue reads: early clocks on the two ingress queues'
  read pointers (90 and 70 ps) and on the replay index (30 ps), with SLVT.
- Completion lists, directory ECC and compare: SLVT alone (no clock
  change); these paths were 89 to 93% LVT in r2 and are 68 to 75% LVT
  here.
- Port paths were never in a class; the port registers stay within
  26.5 ps of the mean arrival at every corner (sign-off's clock check).
- Synthesis at 1.0 ns gave nothing (g1), and no macro moved: the classes
  closed without a placement change, so the floorplan is the base's.

g7: release 1.1
---------------

The released levels' stage inputs against release 1.0 (``git diff --stat
4087bf6 c06aec3`` over the RTL, ``design.json``, the memory models,
the base's constraints, ``eco/``, the flow's scripts and make file, the
checks' scripts, ``tests/`` and ``tb/``)::

   eco/eco.mk               |   2 +-
   flow/flow.mk             |   6 +-
   scripts/path_classes.tcl | 150 +++++++++++++++++++++++++++++++++++++++
   3 files changed, 155 insertions(+), 3 deletions(-)

``eco/eco.mk`` adds the ECO pin order file to ``eco-signoff``'s
prerequisites, ``flow/flow.mk`` splits ``views`` into ``base-views`` and
``eco-views``, and ``scripts/path_classes.tcl`` is a new report that no
stage reads; no stamped input of a stage changed. So the release run
builds ``hsc_1g`` alone, and release 1.0's run r2 stands for ``hsc`` and
``hsc_eco``.

The release run, g7, was one ``make THREADS=12 1g-signoff`` in a new clone
of the repository with an empty build folder and the lock beside it. It
started at commit e74af5b. During its global routing, the grade's views
were found to carry the outside driver (below), and commit c06aec3 added
``flow/hsc_1g/views.patch``; the clone was moved to c06aec3 and its copy
of the flow patched before the views stage, so that the copy equals what
``flow/hsc_1g/tree.sh`` lays from c06aec3 (compared with ``diff -r``). No
input of a stage before the views differs between the two commits.

- Every stage repeated g6: the same figures at each stage, the same
  reroute passes, and a final DEF equal to g6's byte for byte.
- Sign-off with ``--record``: SIGNOFF PASS, 28 checks passed (not
  applicable: frozen, antenna, rebuilt, levels, faults, record). Of its
  126 figures, all but the RTL simulation's run time equal g6's, and
  ``runs/signoff.csv`` was written unchanged.
- The project's checks passed: clock report (2,805 port registers within
  24.5 ps of the mean at SS, 19.5 at TT, 18.0 at FF), floorplan, X checks
  on the synthesized and final netlists, SLVT share (24.9% final, 10.6%
  synthesized) and scan shift. The ECO budgets, as information: ingress inputs -1.8 ps at
  580 ps (one endpoint), dispatch outputs +144.1 ps at 610 ps, as in g6.
- ``signoff run signoff/hsc_1g.toml --release`` on g7's build, started
  beside the scan shift check: SIGNOFF PASS, 29 checks passed, the record
  check 30 of 30 against ``runs/signoff.csv`` (not applicable: frozen,
  antenna, rebuilt, levels, faults). Release 1.1 stands at c06aec3.

The timing views. ``flow/views.tcl`` reads the constraints, whose inputs
have a ``BUFx4_ASAP7_75t_L`` driving cell, and then sets ``set_drive 0``
to leave the driver out. Written both ways on g6's layout at SS, the slow
view with the driving cell read, against one from the same constraints
without it: clock to output arcs 24.7 to 26.8 ps longer, clock tree paths
23.3 to 25.4 ps longer, input setup constraints 12.2 to 20.8 ps shorter
and input hold constraints 13.8 to 22.4 ps longer (1,463 output arcs, 371
input constraints). ``set_drive 0`` does not take the driving cell out of
``write_timing_model``. The grade's ``views.patch`` reads a copy of the
constraints without their ``set_driving_cell`` lines; g7's slow view
equals the reference without the driver to the value. Release 1.0's views
of ``hsc`` and ``hsc_eco`` come from the same script and carry the same
fault; they are not rewritten here, since that changes an input of the
released levels' stages and rebuilds both.
