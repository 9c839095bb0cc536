f6: enables from registers, the routed repair, and the whole sign-off
=====================================================================

f6 is the second whole run on the frozen outline. It answers run f5's open
items, each at its cause:

- Setup at SS. f5 missed by 13.1 ps on the enables of the way head
  registers' clock gates, which waited on the busy stage's append decision
  through the wake, and its eco-budgets check found the ingress inputs 6.2 ps
  short at the input queues' gate enables. Both gates now open from
  registers alone: a head register on any completion to its line (a head is
  read only once its line is woken), and an input queue entry whenever the
  write pointer is on it and the queue is not full (that entry is free). The
  bench passed both changes unaltered (15 of 15 runs, 999.6 messages per
  1,000 cycles, latencies 7 and 6), and so did the four-state check on the
  synthesized netlist.
- DRC and LVS. f5's repair stage saved the database after extracting it.
  Extraction rewrites every net's wire and drops the router's patches: f5's
  routed database had 111,204, its repaired one none. The deck read the
  missing patches as 18,586 V1.M2.EN.2, 1,951 M3.S.6, 288 M2.S.6 and 18
  V1.S.3 markers. The SPEF is now written by a session of its own that saves
  nothing.
- The port budgets' reference register. The constraints pick the register
  nearest the mean clock arrival when they are read. The flow read them
  before the parasitics at global route, and the eco-budgets check and the
  hand-off constraints did so too, so their budgets counted from another
  register than sign-off's. Every stage and check now reads the parasitics
  first.
- Port registers. A clock gate's buffer went beside its first register, up
  to 21 um from the others, and f5's response queue was clocked 41 ps after
  the mean at the tree stage. New clock buffers now go to the centre of
  their loads.
- The routed repair. Setup is repaired by swapping LVT cells to their SLVT
  twins, which share every metal shape, so no wire changes. Hold misses get
  a buffer in front of the endpoint, and a new reroute stage routes only the
  nets that the buffers change, with every other wire held as special wiring
  (the ECO's routing script, moved into the flow).

Run
---

The run started from an empty build folder with ``make THREADS=12 signoff``
in a clean checkout of commit 495ed26. Its routed database met setup
(+17.2 ps at SS) but left two scan inputs 3.8 and 2.7 ps short of hold at
FF; sign-off on that layout read the same setup slack, -2.2 ps of hold, and
passed lvs. The run was stopped in sign-off, the checkout moved to a8a3f3d,
which adds the hold buffers and the reroute stage, and ``make THREADS=12
signoff`` was started again in the same folder. With a buffer at each
endpoint under 4 ps, three in all, that second pass failed only sign-off's
routing check, on one M2 corner spacing between the third buffer's rerouted
net and a held wire (``_08899_`` and ``hold_routed_2_net`` at 27.924,
72.495 um), the third buffer serving an endpoint at +0.1 ps. The margin was
then dropped (commit 3f8ba7e) and the same command was run a third time; it
redid the stages from the routed repair on, sign-off and the own checks,
then built and signed off the ECO revision (``e1-eco.rst``). No input of a
stage before the routed repair changed between these commits. OpenROAD runs
on 8 threads, and sign-off ran with ``-j 12``. The figures below are the
third pass's unless marked.

Stage times: synthesis 73 s, floorplan 86 s, global placement 368 s, scan
19 s, placement and repair 553 s, clock tree 849 s, global route 178 s
(clock slew) and 1,947 s (repair), detailed route 3,291 s, extraction 32 s,
routed repair 164 s, reroute 100 s, final 109 s, three corner views
319 s, constraints 147 s. Detailed routing peaked at 26 GB.

Timing
------

=========================  ===================  ==================  ==================
Stage                      f3                   f5                  f6
=========================  ===================  ==================  ==================
Clock tree, setup at SS    +12.6 ps             -3.7 ps             +12.0 ps
Clock tree, hold at FF     not kept             not kept            +6.0 ps
Global route, setup at SS  +6.7 ps              -22.9 ps            +0.5 ps
Global route, hold at FF   +10.8 ps             +12.0 ps            +12.0 ps
Routed, setup at SS        +12.8 ps (sign-off)  -13.1 ps            +17.2 ps
Routed, hold at FF         +3.7 ps (sign-off)   -3.2 ps             -3.8 ps, then
                                                                    +1.7 ps (sign-off)
                                                                    after 2 buffers
=========================  ===================  ==================  ==================

At global route the worst paths still end at the dispatch slots' gate
enables, fed from the busy stage (+0.5 ps), as in f5 and f3. On the routed
wires they had more than 17 ps, and the worst setup path runs from the
dispatch read pointer to the gather stage's header register::

   u_dispatch.read_pointer[0]$_SDFF_PN0_/QN  to  u_dispatch.gather_header[2]$_DFF_P_/D   +17.2 ps

No cell was swapped, since no path was under 5 ps. The hold misses were the
first flops of two scan chains, behind table-row and request-queue gates
whose routed branches came 22 ps after the mean arrival, fed from
``scan_in[3]`` and ``scan_in[0]`` with one hold buffer each. The repair
stage put a ``BUFx2`` in front of each endpoint that missed::

   u_table.g_row[0].g_used.header_q[0]$_DFF_P_/SI: -3.8 ps, buffered by hold_routed_0
   u_ingress.u_request_queue.entry[541]$_DFF_P_/SI: -2.7 ps, buffered by hold_routed_1
   Hold pass 1: 2 endpoints under 0 ps, hold WNS now 0.1 ps

The reroute stage routed the 4 changed nets, with 65,215 nets held, and the
router left no violation. On f6's two misses sign-off read 1.6 ps more hold
than the flow's extraction (-2.2 against -3.8 ps, -1.1 against -2.7 ps), so
the endpoint left at +0.1 ps by the flow is the thinnest margin of the
layout. With a 4 ps margin a third buffer was made for that endpoint, and
its net drew the routing error of the second pass.

Sign-off
--------

The third pass ended::

   SIGNOFF PASS hsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============  =====================================================
Check           Figures
==============  =====================================================
slack           setup +17.2 ps at SS (func, ``u_dispatch.read_pointer[0]``
                to ``u_dispatch.gather_header[2]``), +284.5 ps at TT,
                +401.0 ps at FF; hold +2.7 ps at SS, +3.0 ps at TT and
                +1.7 ps at FF in both modes, all at ``scan_in[2]`` to the
                first flop of its chain; shift setup +6.6 ns
clocks          port registers within 23.3 ps of the mean arrival at SS
                (bar 55.6 ps), clock slew 44.7 ps at TT (bar 60), mean
                arrival 264.3 ps at SS
ir              1.10% VDD (7.72 mV at a clock buffer), 1.10% VSS
                (7.67 mV at way 1), on the assumed macro power
drc             no marker beyond the stock blocks' 18 rules (54,680 stock
                markers on 71 of the 352 windows)
lvs, routing    7 of 7 and 6 of 6; no router or rule violation, 483,646 um
                of signal wire, 733,855 vias
power           78.5 mW on the workload at TT, 54.2 mW of it the macros'
                Liberty and assumed power
bench           999.6 messages per 1,000 cycles, 1,000 on one busy way,
                latencies 7 and 6 (victim case counted), exceptions 8, 8,
                10, 8, 16
coverage        100% of lines, 99.6% of branches
mutants         93.3% of all mutants and 80% of control mutants caught,
                and the check passes; the survivors are listed below
goals           4 of 4, die 33,861 um2 against 33,862
size            51,473 logic cells (55,565 after synthesis), 13,306
                registers, 64,163 placed cells
==============  =====================================================

Every figure through a macro is an estimate on its typical-only view, and
power and IR drop rest on the assumed macro power.

Against f3, the last run that passed every check but the drop, and f5:

=================================  ==================  ==================  ==================
Figure                             f3                  f5                  f6
=================================  ==================  ==================  ==================
Verdict                            FAIL (ir)           FAIL                PASS
Setup at SS                        +12.8 ps            -13.1 ps            +17.2 ps
Hold at FF                         +3.7 ps             -3.2 ps             +1.7 ps
IR drop VDD / VSS                  2.28% / 2.19%       0.86% / 1.10%       1.10% / 1.10%
Port registers off the mean (SS)   +26.8 ps            +45.0 ps            +23.3 ps
Clock slew at TT                   not recorded        59.0 ps             44.7 ps
DRC beyond stock blocks            none                20,652 markers      none
Signal wire                        510,854 um          515,110 um          483,646 um
Cells after synthesis              55,689              55,965              55,565
Placed utilization                 52.0%               51.7%               51.9%
Die                                216.000 x 155.520   217.728 x 155.520   217.728 x 155.520
Power on the workload              77.9 mW             78.2 mW             78.5 mW
=================================  ==================  ==================  ==================

f5's slack figures are from its route-stage database (see
``f5-signoff.rst``).

Own checks
----------

Run by ``make signoff`` after sign-off, on the final database and
netlist:

- ``clock-report``: the 2,805 port registers are within 30 ps of the mean
  arrival at every corner (f5: +45.0 ps). The centred clock buffers did it.
- ``check_floorplan``: all passed, 51.9% placed.
- ``xcheck``: no unknown control output after reset on the synthesized
  and on the final netlist.
- ``eco-budgets``: under the ECO revision's budgets the ingress inputs keep
  127.9 ps, the dispatch outputs 303.3 ps and the completion inputs
  289.2 ps (f5 read -6.2 ps for the ingress inputs, with the constraints
  read before the parasitics).
- ``slvt-share``: 10.6% of the synthesized and 6.2% of the final standard
  cells are SLVT.
- ``scan-shift``: a pattern shifts through all 8 chains of 13,304 flops.

Layout
------

The die is 217.728 x 155.520 um (33,861 um2) and the core 211.680 x
151.200 um, starting at (3.024, 2.160), with the macros where f5 had them.
``runs/layout.png`` is f6's routed layout. Against f5, the routed wire fell
from 515,110 to 483,646 um, since the input queue entries and the head
registers no longer wait for a late enable.

What is open
------------

- The thinnest hold margin is +1.7 ps at FF, at the first flop of a scan
  chain whose branch the routed tree made late. The routed repair keeps no
  margin (see above).
- Mutants that survive sign-off's draw and have no test yet, as in f5: the
  reset synchronizer's first stage never reset, a parking list's disarm
  stuck at 1, a table row's free flag not set in reset, a directory read
  condition stuck at 0, and two reset terms of table row gates stuck at 0
  (survivors 13, 27, 91, 92, 98 and 104 of this draw). The mutants check
  passes, and these were not given tests in this run.
- At global route the dispatch slots' gate enables are still the worst
  paths (+0.5 ps), though the routed wires give them more than 17 ps.
