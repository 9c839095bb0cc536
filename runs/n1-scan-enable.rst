n1: scan enable timed, and the latency goals over every case
============================================================

n1 rebuilt the base revision, its ECO revision and the 1.0 GHz grade from
an empty build folder in a clean clone, on a new machine whose build
folder was empty. It is the first layout whose shift mode times
``scan_en`` and whose routed repair repairs the net's hold, and the first
sign-off whose latency goals take every case of the bench. No level is
signed off: the two latency goals miss their bounds at every level and
stand in ``signoff/pending``.

Causes and changes
------------------

Scan enable. The shift mode held ``scan_en`` at 1 by case analysis and
the functional mode at 0, so no path from the pin was timed in any mode,
and sign-off passed because a constant pin leaves no unconstrained
endpoint. The flow's placement, clock tree, global routing and ECO repair
false-pathed the net's setup on the claim that the shift mode timed it,
and the routed repair read the functional constraints with the case
analysis, so the net's hold was not repaired after routing either.
``constraints/shift.sdc`` now leaves ``scan_en`` free, so that its paths
to the 13,385 scan flops' SE pins, the 1,446 clock gates' test enables
and 20 macro pins behind the wrappers are timed at the 10 ns test clock
from its input budget (3.0 ns for setup, 0 for hold). ``flow/repair.tcl``
reads the functional constraints with ``scan_enable_free`` set, as the
earlier stages do, so that the routed wires' hold is repaired on the net,
and false-paths its setup, which the shift mode times.
``scripts/scan_enable_report.tcl`` lists those paths on the final layout
at SS, TT and FF and fails where none is timed.

Latency goals. The bench printed the gated figures ``max_msg_latency``
and ``max_wake_latency`` in the latency run before its replay-read sweep
and exception bursts, which turned the bounds off and restored the saved
maxima at their end, and the burst and workload runs printed none. The
latency, burst and workload runs now each print ``msg_latency`` and
``wake_latency`` over every case that they run, and sign-off gates the
worst over the three runs (``bench_max_msg_latency``,
``bench_max_wake_latency``). Parked requests count, since the ports do not
tell them apart.

Run
---

Commit f5b2f97 was cloned into an empty folder, with its build folder
linked to an empty one and the locked limits beside it. The clone moved
on to 44e16d5 before sign-off; no stage input differs between the two
(the later commits change the bench, the documents, the pending list, the
make rules of the checks and the new report). The base and the grade ran
side by side, each stage at 8 threads, with the detailed routes and the
reroute stages one at a time.

Stage times (s), base: synthesis 68, floorplan 73, global placement 380,
scan 14, placement 246, clock tree 830, global routing 183 + 2,044,
detailed routing 3,470 (peak 27.7 GB), extraction 31, routed repair 218,
reroute 361, final 97.

Base revision
-------------

After the tree the base read +8.8 ps of setup and +21.1 ps of hold at SS
(r3: +8.7 and +21.1), and +21.6 ps and +19.6 ps after global routing.
Detailed routing ended clean (violations 23,776, 3,351, 2,415, 64, 0).
The routed repair read ``scan_en`` free for the first time. It found
every path from ``scan_en`` over its 2 ps hold margin at SS, TT and FF, so
the four hold buffers that it added went on scan inputs alone, as in r3,
and no cell was swapped to SLVT::

   routed   setup WNS    13.7 ps at SS on 0 endpoints, hold WNS 3.4, 1.4, -3.2 ps at SS, TT and FF
     u_ingress.u_request_queue.entry[541]$_DFF_P_/SI: -3.2 ps, buffered by hold_routed_0
     u_state_cache.line_valid[173]$_SDFFE_PN0P_/SI: -0.3 ps, buffered by hold_routed_1
     u_table.g_row[41].g_used.header_q[12]$_DFF_P_/SI: 0.2 ps, buffered by hold_routed_2
     u_table.g_row[5].g_used.header_q[6]$_DFF_P_/SI: 1.1 ps, buffered by hold_routed_3
   repaired setup WNS    13.7 ps at SS on 0 endpoints, hold WNS 12.8, 13.1, 6.2 ps at SS, TT and FF

The reroute stage routed their 8 nets in two passes, around one corner
spacing on M3 against ``rsp_data[101]``.

``signoff run signoff/hsc.toml --record``: SIGNOFF OPEN, 27 checks passed;
open: goals; not applicable: frozen, antenna, rebuilt, levels, faults,
record. The goals fail on the two latency figures alone::

   fail bench_max_msg_latency: 47 (at most 7) [open: ...]
   fail bench_max_wake_latency: 24 (at most 6) [open: ...]

Slack in ps at SS / TT / FF: setup in the functional mode +13.7 / +277.2 /
+398.0, in the shift mode +6,018 / +6,215 / +6,323; hold +14.4 / +13.1 /
+6.2 in both modes. The shift mode's worst setup path now starts at
``scan_en``: 3.0 ns of input delay from the mean arrival, then the port
buffer and 12 buffers of the net's tree to a clock gate's test enable::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ingress.u_request_queue.g_entry[5].u_gate.u_cell_clone_13
             (rising clock gating-check end-point clocked by clk)
                                 3.0000    3.2851 v input external delay
        1    0.8751    0.0132    0.0015    3.2866 v scan_en (in)
                       0.1400    0.0457    4.1196 v u_ingress.u_request_queue.g_entry[5].u_gate.u_cell_clone_13/SE (ICGx4_ASAP7_75t_L)

``make scan-enable-report`` on the final layout, with the shift mode of
this run and then with a shift mode that holds ``scan_en`` high as the
earlier one did (``tests/cases/shift_scan_enable_held.sdc``, which
``make test-scan-enable-report`` runs)::

   corner   check  kind             endpoints     worst
   slow     setup  scan flop SE         13385    6138.0
   slow     setup  clock gates           1446    6017.1
   slow     setup  macro pins              20    6329.6
   slow     hold   scan flop SE         13385      39.4
   slow     hold   clock gates           1446     297.2
   slow     hold   macro pins              20     256.2
   fast     hold   scan flop SE         13385      20.0
   fast     hold   clock gates           1446     196.9
   fast     hold   macro pins              20     158.4

   (scan_en held high)
   corner   check  kind             endpoints     worst
   FAIL: scan-enable-report no path from scan_en is timed for setup at slow, hold at slow, setup at typical, hold at typical, setup at fast, hold at fast

Project checks: the clock report misses (below); the floorplan, the
``scan_en`` report, X checks on both netlists, ECO budgets (ingress
inputs +134.8 ps at 580 ps, dispatch outputs +307.1 ps at 610 ps), SLVT
share (6.0% final, 10.6% synthesized), scan shift (8 chains, 13,385
flops), spare report at every stage (81 clusters, 972 cells, none
changed) and view check (2,476 port checks within 0.98 ps) passed. IR
drop 1.11% VDD and 1.10% VSS, power 79.0 mW on the workload at TT.

The clock report's bar of 30 ps from the mean arrival at SS is missed on
two pins of one leaf::

   corner      pins     mean  worst off     over  worst pin
   slow        2805    265.6      +30.6        2  u_ingress.u_request_queue.entry[502]$_DFF_P_/CLK
   typical     2805    200.4      +26.4        0  u_ingress.u_request_queue.entry[502]$_DFF_P_/CLK
   fast        2805    164.0      +24.4        0  u_ingress.u_request_queue.entry[502]$_DFF_P_/CLK

The clock tree stage had every port register within 29.4 ps on its
estimates (worst ``u_completion.u_queue.write_pointer[1]``), and on the
extracted wires two pins of another leaf ended 0.6 ps over the bar. The tree's scripts
are r3's, and r3's tree kept every port register within 27.7 ps: this
tree comes from a placement that differs from r3's in the last digits of
its slack (+8.8 against +8.7 ps after the tree), on a new machine. It
stands as a listed miss: mending it needs a new clock tree, and so a new
layout.

ECO revision
------------

The ECO revision is not rebuilt in n1, so it is not signed off. Its repair
on n1's base moved the 82 completion pins and ``cpl_credit``'s port
buffer, kept the clock tree, and found no hold miss (setup +13.7 ps and
hold +12.9 ps at SS, +6.2 ps at FF, on the base's extraction). Its route
stage then failed twice, in the corner of the east edge where the
completion nets leave their old input buffers (x 206 to 213 um, y 115 to
127 um):

- At 44e16d5 its second pass released a held net in a violation with
  ``cpl_data[22]`` and found no guide to route it with, since the
  incremental global router guides only the nets whose pins changed.
  Commit 1c71b5e gives every routed net but the clock nets guides along
  its own wire in the ECO's repair (63,308 nets in 89 s).
- At 1c71b5e the stage released that net, but its check found 10, 2 and 8
  errors of the new wires in passes 1 to 3 (corner spacings on M2 and M3,
  end-of-line keep-outs on M5), and its fourth and last pass ended on the
  same 2 nm short that pass 2 had met::

     Pass 4: Short on M2 at 210.9160 117.2690 between cpl_data[49] and 1 blockages of an earlier pass, taken off
     Error: reroute.tcl, 264 detailed routing left 1 violations, listed in .../hsc_eco/reports/route/drc_4.rpt

More passes, or releasing the held nets of that corner with the
completion nets in the first pass, are the next things to try. Either
changes the reroute stage, which the base and the grade share, so it
waits for a run that rebuilds them.

1.0 GHz grade
-------------

The grade read +1.5 ps of setup at SS after its tree and -1.1 ps after
global routing, and +10.5 ps after detailed routing (violations 23,672,
3,135, 2,323, 65, 1, 1, 0; peak 27.6 GB). The routed repair, with
``scan_en`` free, found nothing under its margins (hold +21.6, +10.8 and
+2.2 ps at SS, TT and FF), so the reroute stage had no net to route.

``make 1g-signoff``: SIGNOFF OPEN, 27 checks passed; open: goals (the two
latency figures, 47 and 24, as at the base). Setup +10.5 / +220.9 /
+270.7 ps at 1.000 ns, shift +6,276 / +6,426 / +6,498 ps, hold +22.3 /
+10.3 / +2.2 ps. Every project check passed: clock report (2,805 port
registers within 22.8 ps of the mean at SS), floorplan, ``scan_en``
report (hold +20.7 ps at FF on the scan flops' SE pins), X checks, SLVT
share (25.0% final), scan shift, spare report at every stage, view check
(2,476 port checks within 0.81 ps). ECO budgets on the grade, as
information: ingress inputs +9.4 ps at 580 ps, dispatch outputs +162.2 ps
at 610 ps. IR drop 0.93% VDD and 1.22% VSS, power 88.9 mW at 1.0 GHz.

Latency figures
---------------

The bench is the same at every level. Sign-off's figures at the base (the
grade's are equal)::

   bench_msg_latency=47 bench_wake_latency=24 (workload run)
   bench_max_msg_latency=47 bench_max_wake_latency=24 (over the three runs)
   bench_min_msg_latency=10 bench_min_wake_latency=9
   fail bench_max_msg_latency: 47 (at most 7) [open: ...]
   fail bench_max_wake_latency: 24 (at most 6) [open: ...]

==============================  ==========  ===========
Run                             Message     Woken
==============================  ==========  ===========
latency (before the sweeps)     7           6
latency (every case)            10          16
burst                           10          9
workload                        47          24
==============================  ==========  ===========

The latency run's 10 comes from the configuration burst and the stream
beside two updates of a bank, its 16 from the completion behind those
updates. A diagnostic build of the bench, not committed, that reads the
park signal inside the design put the workload's 47 on a parked request
(3 parked in the run) and its worst other message at 25, with almost
every message of the window over 7: the sender uses every credit, so the
messages queue behind older dispatches. The testbench cannot tell parked
requests at the ports, so they count. Coverage stayed at 100% of lines and
99.6% of branches, and mutants at 30 of 30 and 18 of 20.

CI
--

``.ci/run`` with an empty ``HOME`` and ``CI_THREADS=4``, beside the grade's
sign-off, at the landing's tree: 6 steps passed in 1,885 s (31 minutes),
over its 20-minute aim. The release 1.3 step is no longer in it.

Not run or not checked
----------------------

- The ECO revision of n1's base (above), so neither its sign-off nor its
  project checks ran.
- ``--release`` at any level, since the latency goals are open.
- The timing views are of the functional mode and carry no ``scan_en``
  arc. Capture is timed at the 10 ns test clock only; no at-speed capture
  mode exists.
