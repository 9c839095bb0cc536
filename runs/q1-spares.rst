q1: spare cells, corrected views and hold margin at every corner
=================================================================

q1 is the development run of release 1.2 at all three levels, from an
empty build folder on a new machine, at the content of commits 3c89aec to
cb727e8 (the flow changed between its stages, as told below). It judged
the spare cells at placement and at global routing against runs r2 and
g6, routed both the base revision and the 1.0 GHz grade, and signed them
off. It is not the release run: release 1.2 is one clean-checkout build of
a single commit, which q1 prepares.

Thread counts: 6 for global placement, 7 for the scan, placement, clock
tree and global routing stages, 10 for detailed routing and the stages
after it, 4 to 6 for sign-off. The grade's global placement at 6 threads
gave run g6's placement figure to the digit (+20.4 ps after repair without
spares), so global placement does not depend on the thread count here.

Spare cells
-----------

``flow/spares.tcl`` adds the clusters in the scan stage, after global
placement, so that the chains take the spare flops by location, and the
place stage legalizes them with the rest. The grid has 13 columns and 10
rows over the core (16.28 by 15.12 um); the 49 points in a macro halo get
no cluster, and the 7 in a busy channel or in the east band beside the
payload macros move to the nearest free place at least 8 um from every
other cluster:

=============  ======================  ======================  ========
Cluster        Grid point (um)         Place (um)              Moved
=============  ======================  ======================  ========
spare_6_8      108.86, 130.68          113.68, 122.00          9.9 um
spare_6_9      108.86, 145.80          85.60, 145.76           23.3 um
spare_12_5     206.56, 85.32           211.38, 76.64           9.9 um
spare_12_6     206.56, 100.44          183.84, 100.40          22.7 um
spare_12_7     206.56, 115.56          183.84, 115.52          22.7 um
spare_12_8     206.56, 130.68          183.84, 130.64          22.7 um
spare_12_9     206.56, 145.80          183.84, 145.76          22.7 um
=============  ======================  ======================  ========

No cluster had to move off rows too dense to take it, and none is left
out. 81 clusters hold 972 cells, 1.5% of the placed instances: 162 each
of NAND2x1, NOR2x1 and INVx1, 81 each of BUFx2, AOI22x1, OAI22x1, XOR2x1,
SDFHx1 and TIELOx1, all LVT. Legalization left every cluster centre within
0.89 um of its place (0.50 on average) and every cell within 2.02 um of
its cluster's centre (``check_floorplan``). About a dozen clusters stand
in the empty rows of the south-west and south-east corners, where the
grid falls away from the logic. The layout picture marks them
(``runs/spares.png``).

In the base revision the placement's ``repair_design`` sized one spare flop,
``spare_0_0_flop``, to SDFHx2, since its scan output drives a 45 um hop of
its chain; the flops are left free for the tree builder, and a flop that
drives its chain is sized like any other. ``check_floorplan`` and the
spare report take any SDFHx1 to SDFHx4 as the cluster's flop, and report
a change after placement as before.

Judged at placement and global routing
--------------------------------------

Worst setup paths at SS by class (``make path-classes``), endpoints under
60 ps. Before is the same flow with the spare insertion taken out, run at
the same thread counts in a scratch copy; at global routing, r2's and g6's
records stand in for it. Ideal clocks at placement, so the grade's early
clocks are not counted there (its stage reported +20.4 ps without spares
and +20.5 ps with them).

Base revision at 1.111 ns::

   class                                                 placement           global routing
                                                         before   after      r2      after
   busy stage to the dispatch slots' gate enables          -      54.4       +0.5    10.2
   busy stage to other clock-gate enables                  -        -         .      15.7
   busy stage to registers                               26.5     41.5        .      15.1
   macro inputs                                          46.9     55.6        .      14.1
   queue reads and replays to issue, table and payload     -        -         .      12.3
   design WNS                                            26.5     41.5       +0.5    10.2

1.0 GHz grade at 1.000 ns::

   class                                                 placement           global routing
                                                         before   after      g6      after
   busy stage to the dispatch slots' gate enables        -15.7    -15.6      2.5     31.1
   busy stage to other clock-gate enables                 22.1     22.3      6.8     15.7
   busy stage to registers                               -17.1    -12.5      9.0     15.6
   directory ECC and compare                               -        -       28.4     22.9
   queue reads and replays to issue, table and payload    58.3     59.8     25.5     27.7
   other                                                  50.0     50.2     25.4      3.7
   design WNS                                            -17.1    -12.5      2.1      3.7

("-": no endpoint under 60 ps; ".": not recorded in r2.) The spares cost
no class anything that the placement's own noise does not exceed, and the
class that the plan names (R4) gained at both periods. Utilization at
placement went from 51.9% to 52.2% (base) and from 52.0% to 52.4% (grade).
Only then were both levels routed.

Detailed routing and the routed repair
--------------------------------------

Detailed routing took 44 minutes (base) and 47 minutes (grade) at 10
threads, one after the other, and left no violation at either level.

The base revision then read +9.0 ps of setup at SS on the flow's own
extraction, and hold +2.5, -0.8 and -5.6 ps at SS, TT and FF. Its first
sign-off run failed ``electrical`` on 16 register inputs at FF (slew up to
336 ps against a limit of 320): 12 head registers of state-cache line 0,
29 um from the ``BUFx24`` wire buffer that drives them with 70 loads, on a
net whose resistance set the slew (122 ps of wire delay at FF), and four
of line 3. The routed repair now buffers the loads over their limit
halfway between the driver and their centre::

   net16598: 16 loads over their slew limit, buffered halfway by slew_routed_0
   Slew repair: 1 nets buffered, 0 pins over their limit now
   u_table.g_row[5].g_used.header_q[6]$_DFF_P_/SI: -5.6 ps, buffered by hold_routed_0
   u_ingress.u_request_queue.entry[541]$_DFF_P_/SI: -2.0 ps, buffered by hold_routed_1
   u_state_cache.line_valid[173]$_SDFFE_PN0P_/SI: 0.3 ps, buffered by hold_routed_2
   Hold pass 1: 3 endpoints under 2 ps, hold WNS now 14.7, 10.2, 3.0 ps at SS, TT and FF

The grade read -1.0 ps at SS after detailed routing, on a directory ECC
path (``u_directory.merge_line[12]`` to ``u_directory.u_bank0.write_data[127]``)
that was SLVT from end to end, so the threshold swaps found nothing. Its
worst stage was a ``NAND2x1`` at x 154 um driving two loads 47 um away at
x 107 um, 132 ps at SS. The routed repair now puts a ``BUFx6f`` at the
driver of the longest net of few loads on each path that still misses::

   u_directory.u_bank0.write_data[127]$_SDFF_PN0_/D: -1.0 ps, _43551_ of 48.3 um buffered at its driver by setup_routed_0
   Setup pass 1: 1 endpoints under 0 ps, 1 nets buffered, setup WNS now 8.7 ps

The grade's hold stayed over the 2 ps margin at every corner (+19.8, +10.0
and +2.7 ps), so it took no hold buffer.

Two first tries of this setup repair went wrong and were stopped before
they reached a database: a path's pins come from the endpoint back, and
the clock network is part of them, so the loop first buffered clock nets
(setup then -63 ps); the loop now walks from the launching register and
skips clock nets.

The reroute stage routed the base's 8 changed nets in one pass, clean, and
the grade's 2 in three: the setup buffer's net met a held net
(``net12386``), which the stage released and routed again, and the
checker then found one M3 corner spacing between it and another net,
which pass 3 routed around. The stage's checker, run once over a window
that spanned every routed net, was killed at 37.7 GB in the base's first
attempt (hold buffers far apart on the die); it now checks each net's
window, and used under 10 GB. The grade's reroute stage had also stopped
on a repair that changed no net (the router refuses an empty set of
guides); it now saves at once.

ECO revision
------------

The ECO revision's script ran on the new base database. It moved the 82
completion pins, kept the clock tree, and added one hold buffer
(``hold17060``), which its 2 ps margin at SS and FF asked for; release 1.0's
ECO changed no cell. It rerouted 84 nets (74 in the reroute stage, in
three passes around two corner-spacing errors). Its own report, on the
base views' extraction: setup +9.0 ps at SS, hold +11.7 ps at SS and +7.2
at FF, ingress inputs +137.4 ps at 580 ps, dispatch outputs +306.4 ps at
610 ps.

Sign-off
--------

``signoff run signoff/hsc.toml --record`` (``-j 4``): SIGNOFF PASS, 28
checks; not applicable: frozen, antenna, rebuilt, levels, faults, record.
Every project check passed (clock report, floorplan, X checks, ECO
budgets, SLVT share, scan shift through 8 chains of 13,385 flops, spare
report, view check). ``make 1g-signoff``: SIGNOFF PASS, 28 checks; of the
project checks the clock report failed, since two port registers of the
rebuilt tree come +42.8 ps after the mean at SS (``dsp_valid``'s register;
+35.3 ps at TT, +31.4 at FF) against the project's 30 ps, while sign-off's
bar of 50 ps holds. It stands in ``signoff/pending``. The ECO revision:
``make eco-signoff``: SIGNOFF PASS, 29 checks, frozen included (ports,
logic, clock tree, outline and pins unchanged; one cell added, the hold
buffer ``hold17060``); its project checks passed (ECO count, floorplan, ECO budgets, SLVT share, scan shift, X checks, clock report, spares unchanged between its start and end) except the view check, on which ``cpl_credit``'s setup at SS read 2.03 ps better on the view than flat, against 2.0; it stands in ``signoff/pending``. Its thinnest hold is +7.2 ps at FF
(release 1.0's ECO: +0.3 ps), from one head register's scan output to the
next in its chain, and at TT +14.2 ps between two spare flops of one
chain.

Before and after, slack in ps from each level's sign-off report (r2 and
g7 from their records)::

   figure                          r2 hsc            q1 hsc             g7 hsc_1g          q1 hsc_1g
   setup func SS / TT / FF         +17.2/+284.5/+401.0  +9.0/+275.2/+400.4  +9.8/+222.5/+269.3  +8.7/+220.2/+290.0
   setup shift SS                  +6598             +6605              +6578              +6563
   hold, both modes SS / TT / FF   +2.7/+3.0/+1.7    +14.6/+8.0/+1.7    +1.6/+5.0/+3.7     +19.5/+9.3/+2.2
   spares                          none              81 clusters, 972   none               81 clusters, 972
   SLVT share, final               6.2%              5.7%               24.9%              25.0%
   placed cells                    64,163            65,319             65,195             66,185
   utilization (sign-off)          54.2%             54.6%              54.5%              54.9%
   port registers vs mean, SS      +23.3             +28.3              +26.5              +42.8
   clock slew at TT                44.7              33.9               33.8               29.3
   mean clock arrival, SS          (not kept)        266.1              278.9              278.4
   power at TT                     78.5 mW           78.9 mW            88.3 mW            88.9 mW
   IR drop VDD / VSS               1.10% / 1.10%     1.12% / 1.10%      0.93% / 1.22%      0.93% / 1.22%
   signal wire                     483,646 um        487,643 um         487,636 um         491,476 um
   mutants, all / control          29 / 17           30 / 18            29 / 17            30 / 18

Thinnest margins and their causes:

- Base setup, +9.0 ps at SS: ``u_dispatch.read_pointer[0]`` to
  ``u_dispatch.gather_header[4]``, the dispatch read pointer to the gather
  registers, the same path as r2's worst (+17.2). The margin shrank by
  8.2 ps after the new placement and route; the spares keep out of the
  gather rows, and no other cause was found.
- Base hold, +1.7 ps at FF: ``scan_in[2]`` to the first flop of a chain,
  ``u_table.g_row[41].g_used.header_q[12]/SI``. The routed repair kept it at
  +3.0 ps on the flow's extraction; sign-off's reads 1.3 ps less, so the
  2 ps margin left 1.7.
- Grade setup, +8.7 ps at SS: ``replay_index[0]`` to the payload macro's
  ``wdata_in[16]``, a macro input (an estimate, on the macro's
  typical-only view); g7's worst was the busy stage to a slot gate (+9.8).
- Grade hold, +2.2 ps at FF: ``scan_in[0]`` to
  ``u_ingress.u_request_queue.entry[541]/SI``; SS hold rose from +1.6 to
  +19.5 ps with the margin at every corner.

Port budgets that sign-off applied (``timing/func/SS/effective.sdc`` of each
level): ``set_input_delay -max 0.450`` and ``-min 0`` on every input and
``set_output_delay -max 0.500`` and ``-min 0`` on every output of ``hsc``
and ``hsc_1g``, each with ``-reference_pin`` at the register of the mean
arrival; the ECO revision's 0.580 on the ingress inputs and 0.610 on the
dispatch outputs.

Views
-----

``make view-check`` on q1's base: PASS, 2,476 port checks of the slow and
fast views, setup on the late views and hold on the early views, within
1.04 ps of the flat timing on the same parasitics without derates, and
the clock insertion equal. Its bad case, views written with the outside
driver, fails at the clock insertion (+22.7 ps early and +24.9 ps late at
SS, +8.5 and +9.0 at FF). Two faults of the earlier views came out on the
way: ``write_timing_model`` counted the 5 fF output load twice (each net
kept the load that ``at_mean_arrival`` first timed it with; 14.2 ps on
every clock-to-output arc at SS), and it writes only the late path of each
output, while early analysis takes the low end of the kit's pin
capacitance ranges (7 to 21 ps shorter), so each corner now has an early
view as well. The views carry no derates: a view written without them is
the same file. The grade's view check: PASS, 2,476 port checks within 2 ps at slow and fast.

Not run or not checked
----------------------

- The release run: q1 changed the flow between its stages (the routed
  repair, the reroute check and the views after its routing), so it is no
  release. Release 1.2 is a clean-checkout build of one commit.
- The spare flops were not exercised by a metal-only change; the spare
  report shows them tied, placed and chained.
- The early view takes the latest path under early capacitances, not the
  earliest path: an output fed by paths of different length would read
  optimistic for hold. The view check would catch it beyond 2 ps; none
  does here.
- The per-window routing check of the reroute stage sees each net's pin
  box grown by 5 um; a wire that strays further is left to sign-off's
  routing and DRC checks, which passed.
