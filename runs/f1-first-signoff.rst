f1: first whole sign-off run
============================

The RTL of commit bc9a2c6 (synthesized before commits d3fbe36 and
f9ba497) was taken through stitching, the clock tree, global and detailed
routing, fill, GDS and the hand-off views with the stage scripts of commit
bee0e3a, on 8 threads (detailed routing 2,732 s, peak 24 GB), and signed
off with ``signoff run signoff/hsc.toml -j 8`` in 26 minutes. The verdict
was SIGNOFF FAIL: 21 checks passed, and rtl, structure, ir, drc, slack,
clocks, electrical and record failed.

========  ======  ===================================  ==================
Mode      Corner  Setup WNS (ps)                       Hold WNS (ps)
========  ======  ===================================  ==================
func      SS      -9.5 (2 endpoints, TNS -9.9)         +2.0
func      TT      +243.8                               +7.5
func      FF      +335.6                               +3.9
shift     SS      +6,433.5                             +2.0
shift     FF      +6,674.6                             +3.9
========  ======  ===================================  ==================

============  ==========================================================
Check         Cause
============  ==========================================================
slack         replay_index[0] to lookup_line_2[28]; global-route repair
              left 47 endpoints inside its 20 ps margin and extraction
              took up to 18 ps more
electrical    slew up to 340 ps against 320 on 58 pins at SS, among them
              the enables of cloned gates
clocks        clock slew 71.1 ps at TT against 60 on 28 of 11,109 pins
ir            VDD 2.84%, VSS 2.95% against 2%, near way macro 0, fed over
              10 M9 pin shapes: the grid needs more feed points or straps
drc           M6.W.2 (115 markers) and V7.M7.EN.1 (18) on the grid's
              stacked vias from M5 to M8
structure     27 constant dispatch spare outputs and 10 unread completion
              spare inputs not listed under ``[[allow]]``
rtl           the layout is older than the RTL
record        no row in ``runs/signoff.csv`` yet
============  ==========================================================

Routing had no router violation, 428,060 um of wire and nothing above M7.
Power was 75.7 mW (macros 54.2 mW as assumed, clock 5.5 mW, leakage
1.4 mW). Insertion delay was 282, 212 and 172 ps at SS, TT and FF with
127 ps of skew, utilization 55.2% with about 11,000 hold buffers, most on
scan paths between registers behind different clock gates. The run must
be repeated on the current RTL, which ``make signoff`` rebuilds from.
