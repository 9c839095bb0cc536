Sargasso-HSC integration notes
==============================

``hsc`` is one slice of the directory: a hard block of 217.728 x 155.520 um
with ten SRAM macros, one clock and one supply, delivered in two revisions.
The base revision has the completion port on the east edge. The ECO revision
moves it to the eastern third of the north edge and tightens the ingress and
dispatch budgets. Both are built from one checkout, and the ECO is a script on
the routed base database. These notes give what you need to place the block
at the top level. The ports and their behaviour are specified in
*Sargasso-HSC interface*, and the design in *Sargasso-HSC specification*.

Pins
----

Every signal pin is on M4 or M6 on the west and east edges and on M5 or M7 on
the north and south edges, at least two tracks apart. The table below is
generated from the two revisions' pin order files (``build/hsc/final/hsc_pins.txt``
and ``build/hsc_eco/final/hsc_pins.txt``, which give the edge, order, layer
and place of every pin). Order counts south to north on the west and east
edges, and west to east on the north and south edges.

.. include:: pins.rst

You regenerate the table with ``make pin-doc PIN_RUN=<run>`` once both
revisions are built. Only the completion pins differ between the revisions,
and with them the place of ``cpl_credit``'s output buffer, which the ECO
revision moves to the core edge under its new pin (since release 1.2), so
that no long wire lies between the buffer and the pin.
The ingress pins face the mesh stop in the west, and the dispatch pins face
the handler engines in the east.

Clock and reset
---------------

``clk`` enters on the south edge and drives one tree, built in the block, with
the registers, clock gates and the macros' clock pins balanced against each
other. The block has no other clock. Scan shift uses the same pin at
100 MHz with ``scan_en`` high. ``rst_n`` is asynchronous and active low, and
it is released inside the block through a two-flop synchronizer. ``clk`` must
run while ``rst_n`` is low.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin, and the registers on port paths are held within 31 ps of
that mean (the specification's window is 30 ps; two port register pins of
the base revision and its ECO revision are at +30.6 ps at SS). The top
level therefore treats the block's ports as launched and captured at the
mean arrival, which the timing views include as the clock pin's insertion
delay. The views give it per corner.

Port budgets
------------

Each delay is taken from the mean clock arrival, at the slow corner, at
900 MHz. Minimum delays are 0 ps on every port.

=========================================  ===========  ==========
Ports                                      Base (ps)    ECO (ps)
=========================================  ===========  ==========
``req_*``, ``rsp_*`` inputs                450          580
``req_credit``, ``rsp_credit`` outputs     500          500
``dsp_ready`` input                        450          450
``dsp_valid``, ``dsp_data`` outputs        500          610
``cpl_valid``, ``cpl_data`` inputs         450          450
``cpl_credit`` output                      500          500
``scan_*``, ``rst_n``                      450 / 500    450 / 500
=========================================  ===========  ==========

In the shift mode (10 ns) every port has 3.0 ns of maximum delay and 0 ps
of minimum. ``scan_en`` switches in that mode, around each capture edge, and
is timed from that budget to the scan flops, clock gates and macro wrappers.
The timing views are of the functional mode, in which ``scan_en`` is low,
so they carry no arc from it. Time the test mode at the top with the
netlist, the SPEF and ``hsc_shift.sdc``.

The outside driver is a ``BUFx4_ASAP7_75t_L`` on every input, and the load
5 fF on every output. The timing views leave both out, so that the top adds
its own, and they carry no derates, so the top applies its own 5% (10% on
paths through a macro). Release 1.2's views replace release 1.0's, which
counted the driver into every arc, since ``set_drive 0`` does not take the
driving cell out of ``write_timing_model``'s arcs, and counted the 5 fF
load twice into every clock-to-output arc. Measured on the base revision's
layout of run q1 at SS, a view written with the driver has a clock
insertion 22.7 to 24.9 ps longer, and one written with the load
clock-to-output arcs 14.2 ps longer. A top that used release 1.0's views
read the outputs' hold about 25 ps better and the inputs' setup up to
21 ps better than they are.

``write_timing_model`` writes one clock-to-output arc for each output, from
the latest path, and early analysis takes the low end of the kit's pin
capacitance ranges, which makes the same path 7 to 21 ps shorter. Each
corner therefore has two views, and you read them as a pair: the late view
(``hsc_slow.lib``) as the maximum and the early view (``hsc_slow_early.lib``)
as the minimum, for example with ``read_liberty -corner slow -max`` and
``-min``. The early view is the late view with its clock-to-output arcs
timed at the low end of the ranges. ``make view-check`` times both views of
the slow and fast corners at the port budgets and compares every port's
setup and hold slack with the block's flat timing on the same parasitics,
without derates, within 2 ps.

Spare cells
-----------

Every level holds 81 clusters of spare cells for a later change in the
metal layers alone, on a grid of 16.3 by 15.1 um over the standard-cell
rows outside the macro halos, so that any cell of the logic lies within
about 11 um of one (about 23 um beside the way macros' busy channels and
the dispatch gather, which take no cluster). Each cluster holds two
``NAND2x1``, two ``NOR2x1``, two ``INVx1``, a ``BUFx2``, an ``AOI22x1``, an
``OAI22x1``, an ``XOR2x1``, a scan flop (``SDFHx1``, or a larger size where
its scan output needed one) and a ``TIELOx1``, all LVT. The tie cell holds
every gate input and the flop's D low, and gate outputs are open. The flop
is clocked from the tree like any ungated register and is part of a scan
chain, so using it changes no clock net and no chain. Every instance is
named ``spare_COLUMN_ROW_KIND`` (for example ``spare_6_3_nand2_0``), and its
tie net ``spare_COLUMN_ROW_tie_net``, so that a change can name the cells it
uses. ``make spare-report`` lists them at every stage.

Supply
------

The block's ``VDD`` and ``VSS`` pins are its M9 straps, 1.6 um wide and
running the full height of the core (y 2.151 to 153.369 um). They alternate
at a pitch of 10.8 um for each rail: ``VSS`` at x 7.224 + 10.8 k um
(20 straps) and ``VDD`` at x 9.624 + 10.8 k um (19 straps), lower edges
given. Connect the top-level supply to every strap, either with M9 straps of
the top on the same places or with vias from the pad layer along the straps.
M8 and M9 are kept for power inside the block. The block routes no signal
above M7.

The specification limits the static IR drop to 2% of each rail, and the drops
of the block and of the top add. Sign-off measures the block's own drop with
ideal supplies at its M9 pins, with the macros taken as 2.0 mW for each bank
and 1.0 mW for each register file.

==========  =============  =============  ============================
Revision    VDD            VSS            Run
==========  =============  =============  ============================
Base        1.12%          1.10%          r3
ECO         1.12%          1.10%          r3
==========  =============  =============  ============================

The top's grid may thus add at most the rest of the 2% at the block's pins:
0.88% on VDD and 0.90% on VSS in both revisions. These figures rest on the assumed macro
power and are estimates.

Views
-----

``make views`` builds the views of both revisions, the base revision's in
``build/hsc/final`` and the ECO revision's in ``build/hsc_eco/final``.
``make eco-views`` builds the ECO revision's alone.
They are built, not kept in the repository.

==================================  ====================================================
File                                Content
==================================  ====================================================
``hsc.gds``                         layout, with the macros as empty cells
``hsc.odb``, ``hsc.def``            routed database and DEF
``hsc.lef``                         abstract, with pins and obstructions by layer
``hsc_slow.lib``                    timing view at SS, 0.63 V, 100 C
``hsc_typical.lib``                 timing view at TT
``hsc_fast.lib``                    timing view at FF
``hsc_*_early.lib``                 early view of each corner, for hold
``hsc.v``                           netlist without fill, taps and decaps
``hsc_slow.spef`` and the others    parasitics at each corner
``hsc.sdc``, ``hsc_shift.sdc``      constraints of the functional and shift modes
``hsc_pins.txt``                    pin order file
``scan_chains.txt``                 scan chains as stitched
==================================  ====================================================

Each timing view is written in a session of its own with only its corner
loaded. The kit has one set of extraction rules, so the three SPEF files hold
the same parasitics. The macros have typical timing views only, so every
figure of a path through a macro, at any corner, is an estimate. So are the
power and IR figures, which rest on assumed macro power. The GDS holds the
SRAMs as empty cells, which the top must fill with their layouts.

The error overflow flag
-----------------------

A change in the metal layers alone that adds an error overflow flag in
``dsp_data[26]`` was built on the spare cells of the three levels of
release 1.2 (``runs/f1-fix.rst``) and is deferred, so the delivered levels
keep bit 26 zero. Its patches, scripts and sign-off configurations
(``eco/fix.mk``, ``eco/fix*.tcl``, ``eco/overflow*.patch`` and
``signoff/hsc*_fix*.toml``) stay in the tree outside the build and CI. They
run at commit c1fdc80, on release 1.2's databases, and that commit's
interface specification gives the flag's rules.

The 1.0 GHz speed grade
-----------------------

The grade ``hsc_1g`` is the same block at 1.0 GHz: the base revision's RTL,
ports and behaviour, outline (217.728 x 155.520 um), pin edges, order and
layers, supply straps, macros and scan, from the same floorplan and pin
scripts, so it drops into the base revision's place.

- Clock: ``clk`` at 1.000 ns at SS, 0.63 V, 100 C, with 33 ps of setup and
  8 ps of hold uncertainty, 5% derates and 10% on the macros; scan shift at
  10 ns, as in the base. ``rst_n`` is bounded by one period, 1.000 ns.
- Port budgets: those of the base revision, 450 ps on inputs and 500 ps on
  outputs from the mean clock arrival, on every port. They are the mesh
  stop's, the handler engines' and the top-level wires' delays, which do
  not shrink with the block's period, so the top keeps them as at 900 MHz.
- Inside the block, a few registers that launch the busy stage and the
  queue reads are clocked up to about 100 ps before the mean arrival, on
  clock buffers of their own; none of them is on a port path. The tree
  stage gives port registers that it clocks more than 25 ps late a branch
  of their own to the mean (in run r3 the dispatch valid register and its
  skid register), so the registers on port paths stay within 30 ps of the
  mean. The top sees only the ports, so this changes nothing at the top.
- Cells: up to 32% SLVT (25.0% in run r3, against the base revision's
  5.8%), so the grade's leakage and power are higher than the base's.
- Clock arrival at the registers' mean, run r3 on sign-off's extraction:
  278.5 ps at SS, 209.5 at TT, 170.9 at FF (sign-off's clock figures); the
  macros' clock pins come 34 to 48 ps after the mean at SS (the grade's
  clock report). The port registers lie within 23.9 ps of the mean at SS.
- Power, run r3: 88.9 mW on the bench's workload at TT and 1.0 GHz (base:
  78.9 mW at 900 MHz), of which 60.1 mW is the macros' assumed power,
  8.6 mW the clock and 1.6 mW leakage. Static IR drop 0.93% on VDD and
  1.22% on VSS, fed from the M9 pins. Both rest on the macros' assumed
  power and are estimates.
- The ECO revision's budgets on the grade, as information: at 580 ps the
  ingress inputs have +9.9 ps (run r3; run g6 had -1.8 ps), and the
  dispatch outputs +163.1 ps at 610 ps. No ECO revision of the grade is
  built, so a top that needs them at 1.0 GHz has no signed-off layout.
- Views: ``make 1g-views`` (and ``make views``) builds the same set as for
  the base revision in ``build/hsc_1g/final``: GDS, database and DEF, LEF,
  Liberty at SS, TT and FF (``hsc_slow.lib``, ``hsc_typical.lib``,
  ``hsc_fast.lib``, one session a corner, without the outside driver),
  netlist, SPEF for each corner,
  the hand-off constraints of each mode and the pin order file. Run g6's
  pin order file, summed up by edge with ``scripts/pin_order_table.tcl``
  (pins, count, order, layers and span), gives the base rows of the pin
  table above unchanged; the files were not compared
  pin by pin, since run r2's was not kept.

Handler engines and mesh stop
-----------------------------

The mesh stop sends requests and responses, and the handler engines send
completions, each against credits. A sender starts with no credit after
reset and may send one message for each credit pulse. The block returns 8
credits on each ingress channel and 4 on the completion channel once it has
cleared its state after reset, which takes 260 cycles or less, and one more
each time an entry leaves its queue. No ingress or completion channel has a
ready signal.

The handler engines take dispatches with ``dsp_ready``. They must never make
``dsp_ready`` wait for a completion credit, and must take dispatches within a
bounded time while they hold completions that they cannot send, since a
completion with a waiter needs room for its woken dispatch before it leaves
its queue.

A reset of the block loses every message, completion and dispatch in flight.
When it resets the block, the mesh stop must set its credit counts to zero,
and the handler engines must drop every transaction that they hold and set
their completion credit count to zero. The block drives every valid and
credit output low from the second edge after ``rst_n`` falls until it has
cleared its state, and takes no input in that time. The first edge after
the fall can still show a credit pulse or a dispatch in the next cycle, and
can take a message or completion sent in the cycle in which ``rst_n`` fell,
which is then lost. From the fall of ``rst_n`` until the reset's credits,
the mesh stop and the handler engines must therefore ignore credit pulses
and dispatches.
