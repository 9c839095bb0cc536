Run f1: the error overflow change at the three levels
=====================================================

Run f1 is the first build of release 1.3's levels, each made by
``eco/fix.tcl`` on the final database of release 1.2's run r3, whose
build folder it shares: the input stamps of every released stage equal the
files of commit 74849ac and of each later commit, since no released
stage's input changed, so make kept r3's stages. The patched RTL's own
synthesis (``build/fix/synth/hsc.v``, base settings, 51 s; and
``build/hsc_1g_fix/synth/hsc.v``, the grade's) holds three registers more
than r3's (13,309 against 13,306). The trial before it is run t1.

Run f1 is a development run, not the release: ``eco/fix.tcl`` changed
while it ran (the clock gates' enables are now tapped on their buffer
trees, which the grade needed), so the base and ECO levels rest on commit
98f6419's script and the grade on commit e954164's, and make will build
all three again for the release.

The change at each level
------------------------

The three levels make the same choices where their layouts agree. The
flag's flop goes within 30 um of the error count, and the output and skid
flops nearest the port among the spare flops within 20 ps of the mean
clock arrival at SS, TT and FF (the bound is 30 ps).

=========  ============================  =======================  ======================
Level      Output bit (SS / TT / FF ps)  Skid bit                 Flag (no bound)
=========  ============================  =======================  ======================
hsc_fix    spare_12_0 +0.3 / +1.2 / +1.3  spare_12_2 +2.3 / +2.7 /  spare_12_5 -24.7 /
                                          +2.5                     -17.7 / -13.9
hsc_eco_   the same spares and           the same                 the same
fix        arrivals
hsc_1g_    spare_12_0 +16.5 / +14.9 /    spare_12_1 -10.5 / -5.6  spare_12_5 -9.7 / -5.3
fix        +13.9                         / -2.6                   / -2.5
=========  ============================  =======================  ======================

Eighteen spares at each level: the three flops, eight ``INVx1``, one
``NAND2x1``, four ``AOI22x1`` and two ``BUFx2``, in clusters 12_0 to 12_5
on the east edge (the grade also uses 11_0 and 11_4). The longest load of
a spare is the flag's QN to the output select, 67 um. The error count's
terms came from the nets that feed the count, found by their function:
``_37319_`` (the count at 255), ``_37316_`` (a lookup without a double
error), and ``net8653`` (the count's keep term) at the base and ECO
levels, ``net9763`` at the grade. At hsc_fix the spares are
(``build/hsc_fix/reports/change/change.rpt``):

::

    output_bit           spare_12_0_flop    SDFHx1          (207.3, 10.1)       15.3
    skid_bit             spare_12_2_flop    SDFHx1          (207.3, 40.4)       30.3
    overflow             spare_12_5_flop    SDFHx1          (212.1, 76.8)       67.1
    lookup_double        spare_12_5_inv_1   INVx1           (211.5, 76.5)        1.2
    overflow_set_n       spare_12_5_nand2_1 NAND2x1         (210.3, 76.3)        0.6
    count_clear          spare_12_5_inv_0   INVx1           (211.2, 76.3)        1.3
    overflow_next        spare_12_5_aoi22   AOI22x1         (210.0, 76.8)        2.1
    output_enable_tap    spare_12_3_buf     BUFx2           (206.7, 54.9)       45.1
    output_enable_n      spare_12_0_inv_1   INVx1            (206.5, 9.9)       15.4
    skid_valid_tap       spare_12_3_inv_0   INVx1           (206.5, 54.9)       45.1
    skid_valid_local_n   spare_12_0_inv_0   INVx1            (206.3, 9.9)        1.1
    skid_enable_tap      spare_12_4_buf     BUFx2           (206.8, 70.1)       30.0
    skid_enable_n        spare_12_2_inv_1   INVx1           (206.5, 40.1)        1.3
    skid_next            spare_12_2_aoi22   AOI22x1         (205.2, 40.4)        2.1
    output_select        spare_12_0_aoi22   AOI22x1         (205.2, 10.1)       14.9
    output_select_n      spare_12_1_inv_1   INVx1           (206.5, 25.0)        1.3
    output_next          spare_12_1_aoi22   AOI22x1         (205.2, 25.2)       15.3
    port_driver          spare_12_1_inv_0   INVx1           (206.3, 25.0)       23.7

Thirty-one nets were routed again at each level: 17 new, the three terms,
the output and skid gates' enables (or the grade's buffered copies), the
skid valid tree's tap net, the three flops' QN nets (their scan hops), the
port buffer's input, the tie nets of the clusters used, and ``_26352_``
at the base and ECO levels, which ``eco/fix_release.txt`` releases after
the trial.

Timing before routing
---------------------

On r3's extraction with the changed nets estimated from placement
(``eco/fix_timing.tcl``), ps:

==========  ====================  ====================  ========================
Level       Design setup / hold   The change's setup    The change's hold
            at SS                 SS / TT / FF          SS / TT / FF
==========  ====================  ====================  ========================
hsc_fix     +8.6 / +12.8          +167.2 / +306.6 /     +77.7 / +52.7 / +34.7
                                  +383.4
hsc_eco_fix +8.6 / +12.8          +167.2 / +306.6 /     +77.7 / +52.7 / +34.7
                                  +369.2
hsc_1g_fix  +13.0 / +17.3         +71.4 / +203.0 /      +72.3 / +44.1 / +29.4
                                  +277.2
==========  ====================  ====================  ========================

The change's worst setup path at every level runs from ``dsp_ready``
through the output gate's enable and its tap to the output bit's hold
multiplexer; its worst hold path is a scan hop from a used flop. No path
of r3's classes moved, so the change was routed with no buffer added for
setup or hold.

Routing
-------

``hsc_fix`` routed in three passes, with no error left on the 31 nets.
The stage's check of the changed nets' one window (x 89 to 217 um, since
``net8653`` runs from the issue unit to the count) reached 30 to 35 GB,
whatever the thread count (2 threads: 34.7 GB), and was killed for memory
three times when a sign-off or another stage ran beside it; each time the
stage was resumed at the pass that it had reached. The levels' routes
must therefore run one at a time, with nothing else beside their checks.

The detailed router took M6 and M7 for three long nets (``_37316_``,
``net8653``, the output gate's enable) although their guides stopped at
M4: the reroute stage allows it every signal layer. The change therefore
differs from r3 on M1 to M7 and V1 to V6 (``reports/final/layers.rpt``),
and [frozen] holds M8, M9, V7 and V8.

``runs/layout-fix-spares.png`` shows ``hsc_fix``'s cells with every spare
cluster in yellow, the 18 used spares highlighted over them, and the 31
changed nets in pink along the east edge (``make``'s layout picture with
``FIX_USED`` naming the change's list).

Path classes
------------

Worst setup at SS by class on the extracted wires, r3's ``hsc`` against
``hsc_fix`` (``scripts/path_classes.tcl`` with every endpoint counted):

===================================================================  =========  ===========
Class                                                                r3 ps      hsc_fix ps
===================================================================  =========  ===========
busy stage to the dispatch slots' gate enables                       26.7       26.7
busy stage to other clock-gate enables                               30.2       30.2
busy stage to registers                                              24.6       24.6
dispatch read pointer to the gather registers                        24.9       25.0
macro outputs                                                        643.8      643.6
macro inputs                                                         27.7       27.7
completion and parking lists to the state cache and next pointers    31.2       31.2
directory ECC and compare                                            33.3       33.3
queue reads and replays to issue, table and payload                  8.6        8.6
input ports                                                          262.2      200.7
output ports                                                         285.4      285.5
other                                                                90.2       90.2
===================================================================  =========  ===========

Only the input ports moved: ``dsp_ready`` now also reaches the output
bit's hold multiplexer, 200.7 ps from its bound.

Sign-off
--------

``hsc_fix`` (``make hsc_fix-signoff SIGNOFF_FLAGS=--record``, commit
4e25521's configuration): **SIGNOFF PASS, 29 checks** (antenna, rebuilt,
levels, faults and record not applicable), in 89 minutes at 3 cores.
``runs/signoff.csv`` holds its figures. ``--release`` was not run.

::

    PASS  frozen       10 of 10 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 2277 s
    PASS  slack        39 of 39 items passed, 2369 s
    PASS  rtl          6 of 6 items passed, 3893 s
    PASS  bench        15 of 15 items passed, 3903 s
    PASS  gatesim      24 of 24 items passed, 4754 s
    PASS  drc          3 of 3 items passed, 5218 s
    PASS  mutants      2 of 2 items passed, 5333 s
    SIGNOFF PASS hsc_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Slack in ps against r3's ``hsc``, sign-off's figures:

==================  ==============================  ==============================
Item                r3 ``hsc``                      f1 ``hsc_fix``
==================  ==============================  ==============================
setup, func         +8.6 / +284.6 / +403.6          +8.6 / +284.6 / +393.1
hold, both modes    +11.6 / +12.8 / +6.5            +11.6 / +12.8 / +6.5
setup, shift (SS)   +6,601                          +6,540
port registers      +27.7 at SS                     +27.7 at SS (2,819 registers)
IR drop VDD / VSS   1.12% / 1.10%                   1.12% / 1.10%
power (TT)          78.9 mW                         78.9 mW
==================  ==============================  ==============================

The setup at FF and in the shift mode shrank by the change's own path:
its worst path there is ``dsp_ready`` to ``spare_12_0_flop/D``, the output
bit's hold multiplexer behind the output gate's enable, which r3 did not
have (SS keeps r3's worst path, the replay index to a state-cache list
head). Every other margin is r3's.

The project's checks at ``hsc_fix`` all passed (``make hsc_fix-checks``):
the clock report (2,807 port registers within 30 ps of the mean at every
corner, the new output and skid flops among them), X checks on the
patched synthesis and the final netlist, the SLVT share (5.8%), the scan
shift through 8 chains of 13,385 flops, the view check (2,476 port checks
within 2 ps, ``dsp_data[26]`` now with a clock-to-output arc of 399.9 ps
at SS against 351.9 for ``dsp_data[27]``), and the spare report
(``fix_end: 972 spares in 81 complete clusters, unchanged against the
reference, 18 used as listed``). The floorplan check first failed, since it
held the routed database to the placed utilization target (``FAIL
utilization 54.6%, target 52% within 2 points``); with
``CHECKED_STAGE=final`` it shows the routed figure, as for the ECO
revision, and passed. The spare report failed as it must on a list with
its first spare left out: ``FAIL: spare-report bad_list: spare pins
connected beyond their tie nets: 1, first spare_12_0_flop/D on
error_overflow_output_bit_d``.

``hsc_eco_fix`` was routed in three passes with no error left, and its
final stage and slow view were written; it is not signed off. The ECO
revision's budget check (580 ps ingress inputs, 610 ps dispatch outputs)
passed on it, the change's paths now the worst of their groups:

::

    eco-budgets: dispatch ready     worst setup slack    204.1 ps at spare_12_0_flop/D, 0 failing endpoints
    eco-budgets: dispatch outputs   worst setup slack    297.0 ps at dsp_data[26], 0 failing endpoints
    PASS: eco-budgets on .../hsc_eco_fix/final/hsc.odb: no port path fails at SS

r3's ECO revision had +307.3 ps on its dispatch outputs, so the new bit's
longer output path (its flop 15 um from the inverter and 23 um from the
port buffer) takes 10.3 ps.

The grade's first route (commit e954164's change) ended at its fourth and
last pass on two blockage shorts on M2: ``net9763`` (the keep term)
against ``error_count[7]`` at (209.22, 105.16) um, found in passes 1 and
3, and ``spare_12_4_tie_net`` against ``_43024_`` at (205.52, 69.82) um,
found in pass 3. Both held nets are now released for the grade
(``eco/fix_release.txt``, commit 5f3213c), and the change was built again:
33 nets, routed in two passes with no error left, and the final stage
written. Its changed nets differ from r3's grade on M1 to M6 and V1 to V5.
The grade's first route was killed for memory twice in its checks, the
second time with nothing beside it: at 12 threads the stage itself held
about 12 GB while its check took 35 GB. Resumed at 4 threads, it passed.
The grade has no views or sign-off yet.

What is open
------------

- Sign-off of ``hsc_eco_fix`` and ``hsc_1g_fix``, then ``--release`` at all
  three levels, on a build in which make redoes each level's stages from
  one commit's scripts.
- The change alters every signal mask. Holding it to M5 would need a
  route stage that sets the router's top layer; the reroute stage is an
  input of the released levels and stays as it is.
- The mutant draw of the patched RTL held no mutant in the new logic; six
  hand-made broken variants (the skid bit reading the live flag, the flag
  cleared a cycle late, a set that wins over a clear, the trial's patch,
  no reset, a set at 254) each failed the patched ecc run.
- The stage's check needs 30 to 35 GB for the change's window, so the
  levels' routes run one at a time, at 4 threads, with nothing beside them.
