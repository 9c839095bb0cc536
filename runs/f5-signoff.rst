f5: frozen outline, register-file grid and completions beside victims
=====================================================================

f5 is the first whole run on the frozen RTL and outline. Against f3 it
changes three things: the die grows to 217.728 x 155.520 um around f3's core
so that its east-west side is 1.4 times its north-south side, the way and
payload macros get a supply grid of their own, and a completion is no longer
held while a victim is in its read or busy stage (review finding R6, and V1
to V5 of the review of that change).

The run started from an empty build folder with ``make THREADS=12 signoff``
in a clean checkout of commit 0e12548. Before the routed stage was reached,
the checkout was moved on to a6eb981, which changed only the new routed
repair stage (``flow/repair.tcl``) among the flow's inputs, so every other
stage ran the committed scripts unchanged. OpenROAD runs on 8 threads, as
``flow/config.tcl`` pins it, and sign-off ran with ``-j 12``. A first run of
the same flow on the RTL before the fix of V3 (f4, commit 5a24856) was
stopped in detailed routing when the bench found that fault.

Stage times: synthesis 87 s, floorplan 77 s, global placement 553 s, scan
stitching 23 s, placement and repair 358 s, clock tree 1,206 s, global route
406 s (clock slew) and 1,593 s (repair), detailed route 3,668 s, routed
repair 228 s, final database 110 s, GDS 10 s, three corner views 233 s,
constraints 141 s. Until detailed routing began, a bench run, the ECO
scripts' trials and a CI run shared the machine.

The verdict is SIGNOFF FAIL, and the layout that sign-off judged is not the
routed design. The routed repair stage swapped 143 cells to a faster flavor,
and the swaps took the wires off all 339 nets of those cells (see below).
Sign-off therefore found them open (lvs), without parasitics (parasitics),
and timed them without their wires (slack). The figures below that rest on
wires come from the route-stage database instead, as noted.

Static IR drop
--------------

f3's 15.9 mV at way 0 was split by taking the resistance of one layer or via
level out at a time and solving again, by sign-off's method (sources on the
M9 pins, the run's instance power), on f3's layout:

==============================  ===================
Taken out                       Worst VDD drop (mV)
==============================  ===================
nothing                         15.9
M5 straps                       7.1
M6 straps                       10.8
M4 to M5 vias                   12.8
M7 straps                       14.2
M4 stripes of the macros        14.4
M8 straps                       15.1
M5 to M6, M6 to M7, M7 to M8    15.7 to 15.9
rails (M1, M2)                  15.7 to 15.8
==============================  ===================

So the drop lay in the core's M5 straps, 0.12 um wide and 5.4 um apart,
which cross a macro 8.36 um wide once or twice and carry its current to its
M4 stripes, and next in M6. Three grids were then solved on the same layout
(estimates):

=====================================================  =========  =========
Grid over the way and payload macros                   VDD (mV)   VSS (mV)
=====================================================  =========  =========
f3: the core's straps only                             15.9       15.3
M5 1.08 um, M6 2.7 um, M7 4.32 um                      5.96       not run
M5 2.16 um, M6 5.4 um, M7 8.64 um                      9.1        not run
M5 2.16 um, M6 5.4 um, M7 4.32 um (chosen)             5.96       7.67
=====================================================  =========  =========

With the chosen grid the worst VDD point moved from the way to cells beside
the payload macros. A halo of 2 um around these grids cut the core's straps
off around the macros and left the payload pair's channel without a grid
(pdngen stopped with PDN-0179), so the grid has no halo. The banks keep the
core grid. ``runs/way0-grid-f3.png`` and ``runs/way0-grid.png`` show the
grid over way 0 before and after (M4 stripes, M5 and M7 straps upright, M6
and M8 across).

Sign-off's ir check on f5:

==================  ==================  ==================  ===================
Macros              f3 VDD / VSS (mV)   f5 VDD / VSS (mV)   Grid
==================  ==================  ==================  ===================
ways 0 to 3         15.9 / 15.3         5.9 / 7.7           over each macro
payloads            9.5 / 9.7           4.0 / 4.0           over each macro
banks               1.95 / 1.85         1.95 / 1.85         core grid as before
worst of the rail   2.28% / 2.19%       0.86% / 1.10%       limit 2%, aim 1.8%
==================  ==================  ==================  ===================

The worst VDD point is now a clock leaf buffer at (150.2, 83.4 um), 6.0 mV,
and the worst VSS point way 1, 7.7 mV::

   PASS  ir           2 of 2 items passed, 1898 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 20 pin shapes on M9

The same check on the route-stage database passed too. The grid's shapes
passed sign-off's grid check (7 of 7).

Timing
------

The flow's figures, with estimated wires until detailed routing and the
routed repair stage's extraction after it (which gave sign-off's +12.8 ps
and +3.7 ps on f3's routed database):

=========================  ====================  ====================
Stage                      f3                    f5
=========================  ====================  ====================
Clock tree, setup at SS    +12.6 ps              -3.7 ps
Global route, setup at SS  +6.7 ps               -22.9 ps (TNS -1.7 ns)
Global route, hold at FF   +10.8 ps              +12.0 ps
Routed, setup at SS        +12.8 ps (sign-off)   -13.1 ps
Routed, hold at FF         +3.7 ps (sign-off)    -3.2 ps (sign-off),
                                                 ``scan_in[4]`` to a
                                                 scan input
=========================  ====================  ====================

Every worst setup path runs from the busy-stage line register to the enable
of a clock gate: at global route the dispatch slots' gates, on the routed
wires the gates of the way head registers. The gates sit near the root of
the tree, so their clock arrives 147 ps before the launching register's
(207.2 against 353.9 ps at global route)::

   busy_line[13]$_DFF_P_/CLK                                    launch
   u_state_cache.g_line[2].g_set[54].u_head_gate.u_cell/ENA     -13.07 ps (routed)

f3 had the same kind of path at the top of its list with +6.7 ps at global
route. The grid takes M5 and M7 tracks over the way and payload macros, and
the RTL of V3 changed the replay counts of all 64 sets, so placement moved.
The fix belongs at the cause: an enable for these gates that does not wait
for the busy decision, or a clock for the busy-stage registers that arrives
earlier. Neither was tried in this session.

The routed repair stage first tried an incremental detailed route after
repair on f3's routed database; 3,038 nets were left broken (pin not
visited) and the first pass needed 31 GB. It then swapped cells of the same
footprint to SLVT only, which took f5 from -13.1 to -11.0 ps with 143 swaps,
but the swaps call the global router back, and with an incremental global
route started so that they do not crash it, the router took the wires off
every net of the swapped cells. The stage now only reports the routed
timing and passes the database on (commit 816af7b).

Sign-off checks
---------------

From the whole sign-off of f5, and, where marked, from ``signoff run
signoff/hsc.toml --only slack,parasitics,lvs,ir -j 8`` on the route-stage
database of the same run:

============  ======  =====================================================
Check         Result  Figures and cause
============  ======  =====================================================
slack         fail    route stage: setup -13.1 ps at SS, 129 of 29,175
                      endpoints, TNS -810 ps, all clock-gate enables from
                      the busy stage; hold -3.2 ps at FF from ``scan_in[4]``
                      to ``u_state_cache.line_woken[246]``/SI in both modes.
                      The whole run read a hold miss of -16.3 ps into way 3's
                      write data through one of the open nets
parasitics    fail    339 nets without parasitics; passes at the route stage
lvs           fail    339 opens (the repair stage); at the route stage too,
                      15 M2 wires, vias or pins of the database are missing
                      from the GDS
routing       fail    the same 339 opens; its rule check was killed by this
                      session's own memory guard, not by the check
drc           fail    M2.S.6 (283), M3.S.6 (1,917), V1.M2.EN.2 (18,434) and
                      V1.S.3 (18), which stock blocks and f3 do not have;
                      cause not yet found
ir            pass    0.86% VDD, 1.10% VSS
power         pass    (figure in the run's report)
bench         pass    999.6 messages per 1,000 cycles, 1,000 on the busy
                      way, latencies 7 and 6 with the victim case counted
coverage      pass    3 of 3
mutants       pass    2 of 2
equiv, rtl    pass    layout and RTL agree
============  ======  =====================================================

The whole run ended::

   SIGNOFF FAIL hsc (not signed off): 19 passed; failed: routing, drc, lvs, parasitics, slack, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, placement, size, structure, grid, design, crossings, electrical,
corners, macros, gatesim (24 of 24), power (78.2 mW) and goals (4 of 4, the
die at 33,861 um2 among them) passed. Antenna, frozen, rebuilt, levels and
faults had nothing to judge, and record wrote its figures to the run's own
checkout only. Clocks, sdc, constrained and exceptions failed because a
memory guard of this session, meant to protect the detailed route, stopped
their timing sessions at 20:57; sdc, constrained and exceptions passed in
CI's early run on the placed database of the same RTL and flow, and clocks
was not judged again. Synthesis gave 55,965 cells (f3: 55,689), and the
routed wire was 515,110 um.

Own checks
----------

Run on the route-stage database with ``make -k xcheck eco-budgets
slvt-share scan-shift clock-report check_floorplan``:

- ``xcheck``: no unknown control output from cycle 4 to 1,079 on the
  synthesized and on the final netlist.
- ``eco-budgets``: fails. Under the ECO revision's budgets the ingress
  inputs miss by 6.2 ps at the enable of a response-queue clock gate (f3:
  +29.9 ps); the dispatch outputs keep 280.5 ps.
- ``slvt-share``: 10.5% of the synthesized and 6.5% of the final standard
  cells are SLVT.
- ``scan-shift``: a pattern shifts through all 8 chains of 13,304 flops.
- ``clock-report`` fails: port registers stand up to
  +45.0 ps from the mean arrival at SS (144 of 2,805 pins over 30 ps; f3:
  +26.8 ps), the worst in the response queue, and the clock slew at TT
  reaches 59.0 ps against 60. ``check_floorplan`` passes (51.7% placed)::

     corner      pins     mean  worst off     over  worst pin
     slow        2805    262.5      +45.0      144  u_ingress.u_response_queue.entry[310]$_DFF_P_/CLK
     typical     2805    199.6      +39.5      117  u_ingress.u_response_queue.entry[310]$_DFF_P_/CLK
     fast        2805    165.2      +36.9       82  u_ingress.u_response_queue.entry[451]$_DFF_P_/CLK

Layout
------

The die is 217.728 x 155.520 um (33,860 um2 against the goal's 33,862) and
the core 211.680 x 151.200 um, starting at (3.024, 2.160). Placed
utilization is 51.7% (check_floorplan in CI on commit d7f61e9, whose RTL and
floorplan are f5's). The macros keep f3's places, shifted 0.864 um east with
the core. ``runs/layout.png`` is f5's routed layout.

What is open
------------

- Setup at SS on the routed wires, -13.1 ps, on clock-gate enables fed by
  the busy stage.
- Hold at FF from ``scan_in[4]`` to one scan input, -3.2 ps on the routed
  wires in both modes.
- DRC and LVS on M2, M3 and V1 shapes that f3 did not have.
- Port registers up to +45.0 ps from the mean clock arrival (own
  clock-report, limit 30 ps), and the ingress inputs 6.2 ps short of the
  ECO budget (own eco-budgets).
- A routed repair that routes its changed nets again, which the flow does
  not have.
- The whole sign-off on a layout whose wires are intact: f5's figures for
  lvs, parasitics and slack do not describe the routed design.
