f3: sign-off with the way valid bits and heads in flops
=======================================================

The third review of the plan showed that appends and wakes on one way at full
rate halved the message rate (finding T6 in the design review). The RTL now
keeps the valid bit, a woken bit and the woken head of every way and set in
flops, and completions no longer use the way macros' port. That adds 2,304
flops and took synthesis from 48,616 to 55,689 cells (s3, sign-off's count),
so the floorplan script sized a larger core at the same 52% and every stage
ran again. The first pass (g2) was stopped at global route and the RTL and
flow were changed before the pass recorded here (f3).

f3 ran the RTL and flow of commit a35d20b from synthesis to GDS and views on
8 threads, and was signed off with ``signoff run signoff/hsc.toml -j 8
--record`` in 49 minutes, in both modes at every corner. The verdict was
SIGNOFF FAIL: 24 checks passed. Slack, clocks and electrical failed only on
their rows in ``signoff/pending``, which stood for f2's misses and matched
nothing any more, and ir stayed open on its row. The three rows were then
removed, and a run of those four checks alone on the same layout
(``--only slack,clocks,electrical,ir``) is described at the end.

Stage times: synthesis 98 s, floorplan 86 s, global placement 485 s, scan
stitching 22 s, placement and repair 328 s, clock tree 928 s, global route
172 s (clock slew) and 1,110 s (repair), detailed route 3,746 s (peak about
27 GB), final database 133 s, GDS 9 s, three corner views 305 s. A CI run
of the same commit ran beside the detailed route.

First pass, stopped at global route (g2)
----------------------------------------

g2 ran commit 307b597 with the flow of 5746d49. After the tree, setup missed
by 4.4 ps at SS, and after repair on the global route by 18.1 ps (TNS
-1,019.1 ps). Every one of the worst paths started at the busy-stage line
register and ended on the enable of a table row's clock gate::

   busy_line[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)     422.3  clock network delay
   ...
   u_table.g_row[54].g_used.u_link_gate.u_cell/ENA   1315.7  data arrival time
   u_table.g_row[54].g_used.u_link_gate.u_cell/CLK   1363.9  clock, 252.9 of network delay
                                                      -18.1  slack (VIOLATED)

The busy-stage registers sat behind their own clock gate, whose branch
clocked them 170 ps after the table's gates and about 130 ps after an
ungated register (291.7 ps). The gate was not needed: the read-stage
registers change only at issue, so a busy-stage register that loads in every
cycle holds the same values. Commit a35d20b removed it, and with the same
cause in view it also lowered the clock slew aim from 45 to 36 ps at SS
(f2's extraction had read 74 ps where the estimate was held to 45) and
raised the slew margin of the routed repair from 15% to 25% (f2's extraction
read at least 23% more on the scan enable net).

Timing
------

From the sign-off run, with extracted parasitics, 5% derates, 33 ps setup
and 8 ps hold uncertainty. All paths that touch a macro are estimates on
its typical-only view.

========  ======  ===================================  ==================
Mode      Corner  Setup WNS (ps)                       Hold WNS (ps)
========  ======  ===================================  ==================
func      SS      +12.8                                +18.1
func      TT      +265.4                               +13.6
func      FF      +354.0                               +3.7
shift     SS      +6,470.9                             +18.1
shift     TT      +6,613.1                             +13.6
shift     FF      +6,693.0                             +3.7
========  ======  ===================================  ==================

TNS is 0 everywhere. The worst setup path runs from
``u_directory.merge_line[32]`` to ``u_directory.u_bank0.write_data[63]``, and
the worst hold path from ``u_directory.u_bank0.write_data[1]`` into the bank
macro at FF. The busy stage gained about 150 ps from the ungated register:
the flow read +12.6 ps after the tree and +6.7 ps at global route, against
-4.4 and -18.1 ps in g2.

======================  ===================  ===================
Stage, slow corner      g2                   f3
======================  ===================  ===================
Clock tree, setup WNS   -4.4 ps              +12.6 ps
Global route, setup     -18.1 ps (TNS -1.0   +6.7 ps (TNS 0)
                        ns)
Sign-off, setup         not reached          +12.8 ps
======================  ===================  ===================

Sign-off checks
---------------

============  ======  ===================================================
Check         Result  Figures and cause
============  ======  ===================================================
ir            open    VDD 2.28%, VSS 2.19% against 2%, at state-cache way
                      0 (93.5, 139.2 um), 15.9 mV; in the pending list
slack         pass    setup +12.8 ps at SS, hold +3.7 ps at FF (failed in
                      the run only on the stale pending row)
clocks        pass    clock slew 42.7 ps at TT (limit 60, f2: 70.8); port
                      skew 26.8 ps at SS (limit 55.6); same stale row
electrical    pass    slew at most 308 ps (limit 320), capacitance at most
                      18.1 fF; same stale row
drc           pass    0 violations beyond the stock blocks'
lvs           pass    GDS and database agree; the macros are black boxes
routing       pass    0 router violations, 510,854 um of wire, nothing
                      above M7
power         pass    77.9 mW: macros 54.2 mW (Liberty and the assumed
                      macro power), clock 7.0 mW, switching 10.5 mW,
                      leakage 1.4 mW
rtl, equiv    pass    layout and RTL agree (with scan_en low)
coverage      pass    99.7% of lines, 99.3% of branches
mutants       pass    28 of 30, and 16 of 20 control mutants
bench         pass    999.6 messages per 1,000 cycles, 1,000 with
                      appends and wakes on one way, latencies 7 and 6
gatesim       pass    all twelve runs on both netlists from four starts
record        n/a     21 figures written to ``runs/signoff.csv``
============  ======  ===================================================

Checks that passed besides: lock, design, size, placement, grid, macros,
crossings, parasitics, corners, sdc, constrained, exceptions and goals.
Antenna, frozen, rebuilt, levels and faults had nothing to judge.

Own checks
----------

Run with ``make checks clock-report layout-image`` on the same layout, all
passing:

- ``xcheck``: no unknown control output from cycle 4 to 1,079 on the
  synthesized and on the final netlist.
- ``eco-budgets``: no port path fails at SS under the ECO revision's
  budgets; ingress inputs keep 29.9 ps (f2: 38.1), dispatch outputs
  250.2 ps.
- ``slvt-share``: 12.8% of the synthesized cells and 8.5% of the final
  standard cells are SLVT (limit 32%).
- ``scan-shift``: a pattern shifts through all 8 chains of 13,302 flops of
  the final netlist.
- ``clock-report``: all 2,805 port registers within 30 ps of the mean
  arrival at every corner (worst +26.8 ps at SS).
- ``check_floorplan`` on the placed database: utilization 52.0%, and the
  other items.

Clock tree (``make clock-report``, extracted parasitics)::

   corner   group         pins      min     mean      max     skew
   slow     registers    13304    221.9    268.5    322.5    100.6
   slow     ungated       1589    240.6    279.9    296.2     55.6
   slow     gated        11715    221.9    267.0    322.5    100.6
   slow     macros          10    258.6    294.6    303.9     45.3
   typical  registers    13304    167.5    202.2    245.4     77.9
   fast     registers    13304    137.0    165.2    202.8     65.8

The flow's routed repair left 22 clock drivers over its aim of 36 ps at SS,
and extraction read at most 46.6 ps at SS and 42.7 ps at TT at the clock
pins, so the lower aim took the slew under its limit.

Layout
------

Counted from the final database: 69,476 instances without fill, of which
5,280 taps, 5,968 hold buffers (f2: 5,363), 1,446 clock gates with their
clones and 13,302 scan flops; 10,102 um2 of standard cells and 7,116 um2 of
macros, 54.3% of the core (52.0% after placement, as the plan measures
utilization). The die is 216.000 x 155.520 um and the core 211.680 x
151.200 um. ``runs/layout.png`` is this layout, drawn by
``make layout-image``.

Pending rows
------------

With the rows of slack, clocks and electrical removed, those four checks were
run again on the same layout with ``signoff run signoff/hsc.toml --only
slack,clocks,electrical,ir -j 8``. Slack (39 of 39 items), clocks (10 of 10)
and electrical (13 of 13) passed, and ir stayed open on its row with the same
figures::

   PASS  electrical   13 of 13 items passed, 191 s
   PASS  slack        39 of 39 items passed, 192 s
   OPEN  ir           0 of 2 items passed, 870 s
           fail drop/VDD: 2.276 % (at most 2), 15.9 mV at u_state_cache.g_way[0].u_ram.u_macro (93.496, 139.2)
   PASS  clocks       10 of 10 items passed, 1372 s

That run read the ir row as it stood before it was given f3's figures. A
whole sign-off with the pending list as it now stands would thus give
SIGNOFF OPEN, with ir the only item not met; it was not run again.

Left for the next runs: the static drop at the state-cache ways, which needs
more vias or straps at the macros, and the ECO revision. Hold at FF into the
bank macro's write data is +3.7 ps, close to nothing.
