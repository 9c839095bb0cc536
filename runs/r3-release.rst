r3: release 1.2, all three levels from one clean run
====================================================

r3 is the release run of release 1.2. It rebuilt the base revision, its
ECO revision and the 1.0 GHz grade from an empty build folder in a clean
clone, signed each level off with ``--record``, ran every project check
at each, and then ran ``signoff run ... --release`` at each. It closes the
two misses that run q1 left in ``signoff/pending``, whose rows are
removed since nothing fails under them, and meets one fault of the
reroute stage on the way.

Changes since q1
----------------

- The ECO revision's port buffer. q1's ECO left ``cpl_credit``'s port
  buffer at the old pin on the east edge, 41 um of wire from the new pin
  on the north edge, and the Liberty views, which put the outside load at
  the buffer's output, left out that wire's resistance times the 5 fF
  load: the slow view read ``cpl_credit``'s setup 2.03 ps better than
  flat timing. ``eco/repair.tcl`` now moves the buffer of each moved output
  pin to the core edge below the pin (one cell moved). On q1's base the
  view check then read 0.31 ps at ``cpl_credit`` and passed.
- The grade's late port registers. q1's grade tree clocked the dispatch
  valid register and its skid register 38.8 ps after the mean arrival at
  the tree stage, and sign-off read them 42.8 ps late. The grade's clock
  tree stage (``flow/hsc_1g/cts.patch``) now gives each leaf net of port
  registers more than 25 ps late at SS an early branch of two clock
  buffers, by the same procedure as its early clocks, with the group's
  mean offset as the lead. On q1's placement the leaf went from +37.8 to
  -16.3 ps, and the worst port register read 24.0 ps at the tree stage;
  with a bound of 15 ps, eleven leaf nets moved and the credit registers
  overshot to -22 ps, so the bound is 25.
- The reroute stage's own blockages (found in this run, below).

Run
---

Commit b1bbe31 was cloned into an empty folder, with its build folder
linked to an empty one. The stages ran level by level at fixed thread
counts, with the two detailed routes one after the other under one lock:

==========================================  ========  ============================
Stage (make target)                         Threads   Levels
==========================================  ========  ============================
``global`` (synthesis, floorplan, global)   6         base and grade side by side
``place`` (scan and placement)              7         both
``grt`` (clock tree and global routing)     7         both
``route``                                   10        one after the other
``final`` (repair, reroute, final)          10        both
``gds base-views``, ``1g-signoff``          6 and 4   both
``signoff run``, record and release        4         beside each other
==========================================  ========  ============================

The build was started at commit b1bbe31 and moved on to 7d6b4d2 at
03:40, before either stage that 7d6b4d2 changes had run (the grade's clock
tree and the ECO's repair; b1bbe31 to 7d6b4d2 touches
``eco/repair.tcl`` and ``flow/hsc_1g/cts.patch`` alone). The ECO's reroute
stage then stopped (below), and the checkout moved on to 74849ac, which
changes ``flow/reroute.tcl`` alone. Make redid every stage whose input's
content changed: the base's reroute and final stages and its GDS and views,
and the grade's. The base's database, DEF, netlist, abstract, chain order
and the nine Liberty views came out byte for byte as before; the GDS,
SPEF and SDC files differ only in the dates that their writers put in them
(the GDS streamed twice from the same DEF gives the same file with the
dates of its BGNLIB and BGNSTR records zeroed). The grade's files were
compared in the same way (see the grade's section). At the end, each of
the 52 input stamps of the base's and the ECO's stages and of the 49 of
the grade's (in its copy of the flow) held the checksum of the file at
74849ac: every stage of the three levels rests on that commit's content.

The locked limits were placed beside the clone, unchanged, so that every
sign-off run compared them (``lock`` passed at each level).

Stage times (s), base / grade: synthesis 49 / 49, floorplan 50 / 50,
global placement 252 / 255, scan 13 / 13, placement 214 / 213, clock tree
570 / 1,190, global routing 112 + 830 / 130 + 2,083, detailed routing
2,678 / 2,445, extraction 27 / 25, routed repair 191 / 163, reroute 352 /
17, final 82 / 72. The grade's clock tree and global routing ran while the
base's placement and detailed routing took the other cores. Detailed
routing peaked at 27.2 GB (base) and 27.4 GB (grade) and ended clean at
both: violations 23,584, 3,401, 2,376, 73, 4, 1, 1, 0 (base) and 23,411,
3,096, 2,238, 42, 2, 2, 0 (grade).

The grade's placed database is q1's byte for byte. The base's placed
and clock-tree databases differ from q1's, which were made while q1's flow
changed, but read q1's slacks to the digit (+8.7 ps of setup and +21.1 ps
of hold at SS after the tree). Detailed routing did not repeat: the base
read +3.4 ps of setup at SS after routing (q1: +9.0).

Base revision
-------------

The routed repair swapped 17 cells of the worst path to SLVT (+3.4 to
+8.6 ps at SS), buffered one net over its slew limit and put a hold
buffer before four scan inputs::

   net16599: 20 loads over their slew limit, buffered halfway by slew_routed_0
   u_table.g_row[5].g_used.header_q[6]$_DFF_P_/SI: -7.4 ps, buffered by hold_routed_0
   u_ingress.u_request_queue.entry[541]$_DFF_P_/SI: -2.8 ps, buffered by hold_routed_1
   u_state_cache.line_valid[173]$_SDFFE_PN0P_/SI: -1.1 ps, buffered by hold_routed_2
   u_table.g_row[41].g_used.header_q[12]$_DFF_P_/SI: 1.5 ps, buffered by hold_routed_3
   repaired setup WNS 8.6 ps at SS, hold WNS 12.8, 13.9, 6.5 ps at SS, TT and FF

The reroute stage routed their 10 nets in two passes around two corner
spacings that its check found (M2 and M3, against held nets).

``signoff run signoff/hsc.toml --record``: SIGNOFF PASS, 28 checks; not
applicable: frozen, antenna, rebuilt, levels, faults, record. Every
project check passed: clock report (2,805 port registers within 30 ps at
every corner), floorplan, X checks on both netlists, ECO budgets (ingress
inputs +136.0 ps at 580 ps, dispatch outputs +307.3 ps at 610 ps), SLVT
share (5.8% final, 10.6% synthesized), scan shift (8 chains, 13,385
flops), spare report at every stage, view check (2,476 port checks within
1.06 ps). ``signoff run signoff/hsc.toml --release``, started when the
project checks had ended::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS hsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision
------------

The ECO revision's script ran on r3's base database. It moved the 82
completion pins, moved ``cpl_credit``'s port buffer ``output10560`` from
the east edge to the core edge under its new pin (198.7, 153.1 um), kept
the clock tree, and added no cell: its hold repair found nothing under
its 2 ps margin at SS and FF (q1's ECO added one hold buffer). Its own
report on the base's extraction: setup +8.6 ps at SS, hold +11.9 ps at SS
and +6.5 at FF; at SS the ingress inputs +136.2 ps at 580 ps, the
completion inputs +249.2 ps from the north pins, ``cpl_credit`` +376.0 ps,
the dispatch outputs +307.1 ps at 610 ps.

The reroute stage routed the 73 nets with a load among the moved pins'
and the moved buffer's. Its check found ten errors of the new wires
against held ones (three end-of-line keep-outs on M5 and seven corner
spacings on M2 to M4), all on completion nets in the east band, and the
second pass routed those nets around blockages one track wider than each
error. The router then left one violation: a 2 nm short on M2 between
``cpl_data[54]`` and the blockage over its own error, since blockages are
off the wires' grid. The stage stopped there, as it stops on any
violation that it cannot release. Commit 74849ac takes such a blockage off
and routes the net again in the next pass, up to four passes; tried on a
copy of the stopped stage's state, and then in this build::

   Pass 2: Short on M2 at 208.6100 119.2490 between cpl_data[54] and 1 blockages of an earlier pass, taken off
   Pass 3: 73 nets are routed by this stage
   Pass 3: detailed routing left no violation
   Pass 3: no error on the nets routed here

``make eco-signoff`` (``signoff run signoff/hsc_eco.toml --record`` and
the ECO's project checks): SIGNOFF PASS, 29 checks; not applicable:
antenna, rebuilt, levels, faults, record. ``frozen`` passed 7 of 7 (ports,
logic, clock tree, outline, pins and pin order against the base's final
database, the 82 completion pins excepted), counting 1 cell moved and 73
nets rerouted. Every project check passed: ECO count (1 of 65,332 cells,
``output10560`` moved), floorplan in its ECO mode, port budgets on the
extracted ECO layout (ingress inputs +136.0 ps at 580 ps, completion
inputs +255.7 ps, dispatch ready +262.2 ps, dispatch outputs +307.3 ps at
610 ps, ``cpl_credit`` +400.1 ps), SLVT share (5.8%), scan shift, X
checks, clock report, spares unchanged between the ECO's start and end
(81 clusters, 972 cells), and the view check: 2,476 port checks within
1.06 ps, ``cpl_credit`` within 0.31 ps at SS (q1: 2.03 ps)::

   slow   completion outputs   setup      1  cpl_credit          410.02    409.71    +0.31
   slow   completion outputs   hold       1  cpl_credit          152.88    153.16    -0.29

``signoff run signoff/hsc_eco.toml --release`` (``-j 8``), started when
the record run had ended and beside the ECO's project checks::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS hsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

1.0 GHz grade
-------------

The grade's clock tree stage gave its early clocks as in q1, and then one
leaf net of port registers over 25 ps late::

   Port registers over 25 ps late at the slow corner: 1 leaf nets
    clknet_leaf_150_clk_regs: u_dispatch.skid_valid$_SDFFE_PP0P_, dsp_valid$_SDFFE_PN0P_, 37.8 ps late
   Port registers: 2805, 0 over 30 ps from the mean; worst 24.0 ps at u_ingress.u_response_queue.write_pointer[1]$_SDFFE_PN0P_/CLK

After detailed routing the grade read +13.0 ps of setup at SS on the
flow's extraction and hold +17.3, +10.3 and +2.5 ps at SS, TT and FF, so
the routed repair changed nothing and the reroute stage had no net to
route. When commit 74849ac changed the reroute stage, make redid the
grade's reroute and final stages, GDS and views: the database, DEF,
netlist, abstract, chain order and the nine Liberty views came out byte
for byte as before, and the GDS, SPEF and SDC files differ in their dates
alone, as in the base.

``make 1g-signoff`` (``signoff run signoff/hsc_1g.toml --record`` and the
project checks): SIGNOFF PASS, 28 checks; not applicable: frozen,
antenna, rebuilt, levels, faults, record. Every project check passed:
clock report (2,805 port registers within 22.2 ps of the mean at SS),
floorplan, X checks, SLVT share (25.0% final), scan shift, spare report at
every stage, view check (2,476 port checks within 0.82 ps). The ECO
revision's budgets on the grade, as information: ingress inputs +9.9 ps
at 580 ps (g6: -1.8), dispatch outputs +163.1 ps at 610 ps.
``signoff run signoff/hsc_1g.toml --release``, started when the grade's
files had been compared::

   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS hsc_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

Slack in ps from each level's sign-off report (r2 and g7 from their
records, q1 from its own); setup is the worse of register and output
setup, hold the same in both modes:

::

   figure                       r2 hsc              r3 hsc              r2 hsc_eco          r3 hsc_eco          g7 hsc_1g           r3 hsc_1g
   setup func SS / TT / FF      +17.2/+284.5/+401.0 +8.6/+284.6/+403.6  +17.2/+238.1/+298.7 +8.6/+244.5/+305.1  +9.8/+222.5/+269.3  +13.0/+223.0/+271.1
   setup shift SS               +6598               +6601               +6.6 ns             +6595               +6578               +6590
   hold, both modes SS/TT/FF    +2.7/+3.0/+1.7      +11.6/+12.8/+6.5    +1.8/+3.0/+0.3      +11.6/+12.8/+6.5    +1.6/+5.0/+3.7      +17.5/+10.5/+2.5
   spares                       none                81 clusters, 972    none                unchanged           none                81 clusters, 972
   SLVT share, final            6.2%                5.8%                6.2%                5.8%                24.9%               25.0%
   placed cells                 64,163              65,322              64,163              65,322              65,195              66,213
   utilization (sign-off)       54.2%               54.6%               54.2%               54.6%               54.5%               54.9%
   port registers vs mean, SS   +23.3               +27.7               +23.3               +27.7               +26.5               +23.9
   clock slew at TT             44.7                34.1                44.7                34.1                33.8                30.7
   mean clock arrival, SS       (not kept)          266.0               (not kept)          266.0               278.9               278.5
   power at TT                  78.5 mW             78.9 mW             78.5 mW             78.9 mW             88.3 mW             88.9 mW
   IR drop VDD / VSS            1.10% / 1.10%       1.12% / 1.10%       1.10% / 1.10%       1.12% / 1.10%       0.93% / 1.22%       0.93% / 1.22%
   signal wire                  483,646 um          487,605 um          485,667 um          489,575 um          487,636 um          491,603 um
   mutants, all / control       29 / 17             30 / 18             29 / 17             30 / 18             29 / 17             30 / 18

The worst path of each level at SS: base ``replay_index[0]`` to
``u_state_cache.g_list[11].head_q[0]`` (r2: the dispatch read pointer to
the gather header); grade ``read_stage_set[0]`` to
``u_state_cache.g_way[3].read_word_q[28]`` (g7: the busy stage to a
dispatch slot's gate enable); ECO revision the base's path at the same
slack (r2 likewise). At TT the base's worst is the replay index to a directory bank's address, at FF the
dispatch ready input to an output gate's enable and, among outputs, a
dispatch data register to ``scan_out[7]``.

Thinnest margins and their causes
---------------------------------

- Base setup, +8.6 ps at SS: ``replay_index[0]`` to
  ``u_state_cache.g_list[11].head_q[0]``. The clock is against this path
  by 81.7 ps: the launching register sits on ``clkbuf_leaf_181_clk_regs``,
  clocked at 311.8 ps, 45.8 ps after the mean arrival (266.0 ps), behind a
  branch buffer that drives 35.6 fF to twelve leaves, and the capturing
  register behind list 11's head gate at 230.1 ps, 35.9 ps before the
  mean. On the data path, the two buffers that drive the replay index to
  65 and 64 loads take 90 and 144 ps. r2's worst path was the dispatch read pointer
  to the gather header (+17.2 ps), so this path had at least that there;
  the tree was built again on the placement with the spares (81 more
  register sinks, and the cells around them moved), and r2 kept no
  register arrivals, so the share of the tree and of the data path in the
  8.6 ps that the margin lost is not known. In the grade, which clocks
  the replay index 30 ps early, the replay index's path in sign-off's
  report ends at a payload macro's input, at +14.2 ps.
- Base hold, +6.5 ps at FF: a scan hop between two head registers of
  state-cache line 3 (``g_set[14].head_q[5]`` to ``g_set[2].head_q[5]``);
  the routed repair kept 2 ps over on the flow's extraction at every
  corner, and SS hold went from +2.7 (r2) to +11.6 ps.
- ECO revision: setup +8.6 ps at SS and hold +6.5 ps at FF on the base's
  paths, which the ECO does not touch; its hold repair found no endpoint
  under 2 ps at SS and FF and added no buffer (release 1.0's ECO: +0.3 ps
  at FF). Its thinnest hold at TT, +12.8 ps, is ``scan_in[1]`` to a
  response queue entry, as in the base.
- Grade setup, +13.0 ps at SS: ``read_stage_set[0]`` to
  ``u_state_cache.g_way[3].read_word_q[28]``, the state cache's read set
  index to a way's read word register; g7's worst (+9.8, the busy stage to
  a dispatch slot's gate enable) gained.
- Grade hold, +2.5 ps at FF: a scan hop from a head register of
  state-cache line 0 (``g_set[7].head_q[4]``) to
  ``u_state_cache.g_way[0].read_word_q[15]/SI``. The routed repair buffers
  only endpoints under its 2 ps margin on its own extraction, which read
  +2.5 ps here too, so it was left; against g7's +3.7 ps it lost 1.2 ps on
  the new placement, while SS hold went from +1.6 to +17.5 ps.

Port budgets that sign-off applied (``timing/func/SS/effective.sdc`` of each
level): ``set_input_delay -max 0.450`` and ``-min 0`` on every input and
``set_output_delay -max 0.500`` and ``-min 0`` on every output of ``hsc``
and ``hsc_1g``, each with ``-reference_pin`` at the register of the mean
arrival; the ECO revision's 0.580 on the ingress inputs and 0.610 on the
dispatch outputs.

Not run or not checked
----------------------

- The spare flops were not exercised by a metal-only change; the spare
  report shows them tied, placed and chained at every stage.
- The grade's ECO revision is not built, as before.
- The old GDS, SPEF and SDC files of the base and the grade were
  overwritten when make redid them, so their equality with the new ones
  rests on the unchanged database and DEF and on the repeat of the GDS
  stream, not on a comparison of the old files themselves.
