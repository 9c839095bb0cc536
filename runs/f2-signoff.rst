f2: whole sign-off on the current RTL
=====================================

The RTL of commit f9ba497 (unchanged since) was taken from synthesis to
GDS and views with the flow of commit 5746d49, on 8 threads, and signed off
with ``signoff run signoff/hsc.toml -j 8 --record`` in 29 minutes, in both
modes at every corner. The first attempt at the sign-off read a GDS left
from run f1, since make did not look at the DEF again after the final
stage (0 of 3 LVS items passed); the rule was mended and the GDS streamed
again before the run recorded here. The verdict was SIGNOFF FAIL: 24 checks
passed, and ir, slack, clocks and electrical failed. Each failing item
stands in ``signoff/pending``.

Stage times: synthesis 49 s, floorplan 52 s, global placement 250 s, scan
stitching 10 s, placement and repair 149 s, clock tree 921 s, global route
196 s (clock slew) and 1,156 s (repair), detailed route 2,482 s (peak about
24 GB), final database 65 s, GDS 8 s, three corner views 132 s.

Timing
------

From the sign-off run, with extracted parasitics, 5% derates, 33 ps setup
and 8 ps hold uncertainty. All paths that touch a macro are estimates on
its typical-only view.

========  ======  ===================================  ==================
Mode      Corner  Setup WNS (ps)                       Hold WNS (ps)
========  ======  ===================================  ==================
func      SS      -0.4 (1 of 24,701 endpoints, TNS     +10.4
                  -0.4)
func      TT      +237.8                               +9.2
func      FF      +340.5                               +4.8
shift     SS      +6,482.3                             +10.4
shift     TT      +6,642.2                             +9.2
shift     FF      +6,714.2                             +4.8
========  ======  ===================================  ==================

TNS is 0 everywhere else. The one miss runs from
``u_directory.incoming_line[36]`` to ``u_directory.override_fields_4[19]``.
At global route the same group of paths (the directory's override fields)
led with -84.5 ps before repair, launched through a buffer that the clock
slew repair had put after a gate (69.8 ps of delay), so that the launch
clock came 20.5 ps after the capture clock.

Sign-off checks
---------------

============  ======  ===================================================
Check         Result  Figures and cause
============  ======  ===================================================
ir            fail    VDD 2.24%, VSS 2.17% against 2%, at state-cache way
                      2 (126.0, 132.7 um), fed over 19 M9 pins a net
                      (f1: 2.84% and 2.95% over 10)
slack         fail    setup -0.4 ps at SS in func, one endpoint; hold met
clocks        fail    clock slew 70.8 ps at TT against 60 on 7 of 11,173
                      pins, behind the buffer after the gate of directory
                      queue 3 slot 0 (15 loads over 41 x 32 um, mostly on
                      M2 and M3); port skew 25.6 ps at SS (limit 55.6)
electrical    fail    slew up to 343 ps (FF) against 320 on 12 to 13
                      test-enable pins of cloned ingress response-queue
                      gates, on the scan enable net
drc           pass    0 violations beyond the stock blocks' (f1: 133 on the
                      grid's via stacks)
lvs           pass    GDS and database agree; the macros are black boxes
routing       pass    0 router violations, 446,510 um of wire, nothing
                      above M7
power         pass    76.1 mW: macros 54.2 mW (Liberty and the assumed
                      macro power), clock 6.0 mW, switching 9.8 mW,
                      leakage 1.4 mW
rtl, equiv    pass    layout and RTL agree (with scan_en low)
structure     pass    the spare bits are listed under ``[[allow]]``
coverage      pass    99.7% of lines, 99.3% of branches
mutants       pass    27 of 30, and 16 of 20 control mutants
bench         pass    999.3 messages per 1,000 cycles, latencies 7 and 6
record        n/a     20 figures written to ``runs/signoff.csv``
============  ======  ===================================================

Checks that passed besides: lock, design, size, placement, grid, macros,
crossings, parasitics, corners, gatesim, sdc, constrained, exceptions and
goals. Antenna, frozen, rebuilt, levels and faults had nothing to judge.

Own checks
----------

Run with ``make checks clock-report`` on the same layout:

- ``xcheck``: no unknown control output from cycle 4 to 1,079 on the
  synthesized and on the final netlist.
- ``eco-budgets``: no port path fails at SS under the ECO revision's
  budgets; ingress inputs keep 38.1 ps, dispatch outputs 289.5 ps.
- ``slvt-share``: 10.3% of the synthesized cells and 6.5% of the final
  standard cells are SLVT (limit 32%).
- ``scan-shift``: a pattern shifts through all 8 chains of 11,171 flops of
  the final netlist.
- ``clock-report``: all 2,805 port registers within 30 ps of the mean
  arrival at every corner (worst +25.6 ps at SS). Its bad case, a bound of
  1 ps, fails as it must.
- ``check_floorplan`` on the placed database: utilization 52.2% (target
  52% within 2 points), and the other 47 items, once its list of strap
  layers took the new M7 straps; with the old list it failed on them.

Clock tree (``make clock-report``, extracted parasitics)::

   corner   group         pins      min     mean      max     skew
   slow     registers    11173    200.2    246.9    329.2    129.1
   slow     ungated       1156    223.3    263.1    275.4     52.1
   slow     gated        10017    200.2    245.1    329.2    129.1
   slow     macros          10    268.5    277.5    285.6     17.2
   typical  registers    11173    148.9    186.7    250.5    101.6
   fast     registers    11173    120.9    153.6    207.8     86.9

The macros' clock pins arrive 24 to 39 ps after the registers' mean at SS.

Layout
------

Counted from the final database: 61,692 cells without fill, of which 5,363
hold buffers (f1: about 11,000), 1,194 clock gates and 11,171 scan flops;
8,933 um2 of standard cells and 7,116 um2 of macros, 54.3% of the core
(52.2% after placement, as the plan measures utilization). The scan chains
now cross between clock branches 577 times. ``runs/layout.png`` is this
layout, drawn by ``make layout-image``.

Left for the next runs: the four failing checks. The clock slew and the
electrical misses need a tighter aim on the routed estimate and a buffer
tree on the scan enable; the setup miss and the slew misses suit an ECO
stage on the routed database, which the flow does not have yet; the drop
needs more vias or straps at the macros.
