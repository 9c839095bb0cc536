# Sargasso-HSC

Sargasso-HSC is the handler state cache and pending-transaction table of one
slice of a NUMA directory. It takes coherence requests and responses from
the mesh stop, finds out whether each message's line is already being
handled, keeps messages to busy lines in per-line wait chains, looks up a
SEC-DED protected directory cache, and dispatches work to the microcoded
handler engines, whose completions wake the next message of a line. The
block is one flat level, `hsc`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with about 48,000 cells and ten memory macros. A speed grade of the same
block, level `hsc_1g`, runs at 1.0 GHz.

![Routed layout](runs/layout.png)

## Targets and results

Release 1.0 stands at commit 4087bf6. Both revisions come from run r2, one
`make THREADS=12 signoff` in a clean checkout of that commit with an empty
build folder (base and ECO revision, `runs/r2-release.rst`), followed by
`signoff run ... --release` at both levels. Later commits change the run
records, the documents and two make targets' lists of views, and add the
1.0 GHz grade, and change no input of the released levels' stages.
Release 1.1 adds the grade, level `hsc_1g`, from run g7 (see Status).
The ECO revision (`runs/layout-eco.png`) moves the completion pins to the
north edge.

| Target | Specification | Base | ECO revision | 1.0 GHz grade (`hsc_1g`) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, and at release | SIGNOFF PASS, 27 checks, every own check; release PASS | SIGNOFF PASS, 29 checks (lock and frozen included), every own check; release PASS | SIGNOFF PASS, 28 checks, every own check (runs g6 and g7); release PASS (29 checks, record included) |
| Clock, func mode | 1.111 ns at SS, setup uncertainty 33 ps | setup WNS +17.2 ps at SS | +17.2 ps at SS | 1.000 ns: setup WNS +9.8 ps at SS, +222.5 at TT, +269.3 at FF |
| Hold, func and shift | 8 ps uncertainty, every corner | +1.7 ps at FF | +0.3 ps at FF | +1.6 ps at SS, +5.0 at TT, +3.7 at FF |
| Scan shift mode | 10 ns | met (setup +6.6 ns) | met | met (setup +6.6 ns) |
| Clock slew | at most 60 ps at TT | 44.7 ps | 44.7 ps | 33.8 ps |
| Port registers against the mean clock arrival | within 30 ps (sign-off's bar 55.6 ps) | +23.3 ps at SS | +23.3 ps at SS | +26.5 ps at SS |
| Ingress input budget | 450 ps base, 580 ps ECO | met; +127.9 ps at 580 ps | +127.9 ps at 580 ps | 450 ps met; -1.8 ps at 580 ps (information) |
| Dispatch output budget | 500 ps base, 610 ps ECO | met; +303.3 ps at 610 ps | +303.3 ps at 610 ps | 500 ps met; +144.1 ps at 610 ps (information) |
| Completion input budget | 450 ps | +289.2 ps | +276.8 ps from the north pins | +220.0 ps |
| ECO changes | at most 3% of instances, no clock cell, no flop | | 0 of 64,173 cells changed; frozen ports, logic, clock tree, outline, pins and pin order (sign-off, 7 of 7) | (no ECO revision of the grade) |
| Message to dispatch latency | at most 7 cycles | 7, with the exceptions that the interface lists and measures | unchanged (same RTL) | 7 (same RTL, bench at 1.0 ns) |
| Completion to woken dispatch | at most 6 cycles | 6, a victim in flight included | unchanged | 6 |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.6; 1,000 on one busy way | unchanged | 999.6; 1,000 on one busy way |
| Cells | about 48,000 (96,000 at most) | 55,565 after synthesis | same netlist | 55,565 after synthesis (same netlist), 65,195 placed |
| Outline, frozen with the RTL | east-west 1.4 times north-south, die at most 33,862 um2 | die 217.728 x 155.520 um (33,861 um2), core 211.680 x 151.200 um | same | same |
| Utilization | 52% at RTL freeze, placed | 51.9% placed | same cells | 54.5% (sign-off, after routing) |
| Routing layers | signals M1 to M7, supply M8 and M9 | met, 483,646 um of signal wire | met, 485,667 um of signal wire | met, 487,636 um of signal wire |
| DRC and LVS | no class of error beyond a stock block's | met (no rule beyond the stock blocks', LVS 7 of 7) | met (no rule beyond the stock blocks', LVS 7 of 7, 0 router violations) | met (no rule beyond the stock blocks', LVS 7 of 7, 0 router violations) |
| Static IR drop | at most 2% per rail | 1.10% VDD, 1.10% VSS | 1.10% VDD, 1.10% VSS | 0.93% VDD, 1.22% VSS |
| SLVT share | at most 32% of cells | 6.2% final, 10.6% synthesized | 6.2% final | 24.9% final, 10.6% synthesized |
| Power | (no bar) | 78.5 mW | 78.5 mW | 88.3 mW at 1.0 GHz |

Figures that involve the memory macros rest on their typical-only timing
views and are estimates, and so are power and IR drop, which take the
macros' power as assumed. The runs are described in
[runs/runs.rst](runs/runs.rst), and `runs/signoff.csv` holds the figures
that sign-off recorded.

## Status

| Release | Commit | Levels | Run | What it holds |
|---|---|---|---|---|
| 1.0 | 4087bf6 | `hsc`, `hsc_eco` | r2 (`runs/r2-release.rst`) | the base revision and its ECO revision |
| 1.1 | c06aec3 | `hsc_1g` | g7 (`runs/g1-grade.rst`) | the 1.0 GHz grade |
| 1.2 | not cut | `hsc`, `hsc_eco`, `hsc_1g` | q1, development (`runs/q1-spares.rst`) | spare cells, early and late views without the outside driver and load, 2 ps of hold at every corner |

Release 1.2 is prepared and not yet cut. Every level now holds 81 clusters
of spare cells (972 cells, 1.5% of the placed instances) for a later
change in the metal layers alone, and its Liberty views leave the outside
driver and load out, with an early view beside each late one for hold.
The base flow carries the grade's reroute fix, and the routed repair keeps
2 ps of hold at SS, TT and FF. Mutants 13 and 92 now have tests and 98
and 104 are argued equivalent (`runs/m2-mutants.rst`). Run q1, the
development run of all three levels from an empty build folder, is
recorded in `runs/q1-spares.rst` with its figures against r2 and g7.
Release 1.2 needs one clean-checkout build of a single commit with an
empty build folder that rebuilds all three levels, gives SIGNOFF PASS with
every project check at each, and passes `signoff run ... --release` at
each (about seven and a half hours). That run has not been made; until
it is, releases 1.0 and 1.1 stand, and the figures in the table above are
theirs.

Run q1's figures, each level from its own sign-off report (the layout
pictures in `runs/`, `runs/spares.png` among them, are q1's as well) (setup and hold
in ps at SS / TT / FF; hold is the same in both modes). Figures that
involve a macro rest on its typical-only view and are estimates.

| Figure | `hsc` (q1) | `hsc_eco` (q1) | `hsc_1g` (q1) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 28 checks; every project check passes | SIGNOFF PASS, 29 checks (lock and frozen included); project checks pass but the view check (cpl_credit setup at SS off by 2.03 ps against 2.0, listed in `signoff/pending`); ECO count 1 cell, spares unchanged between start and end, clock report, floorplan, scan shift and X checks pass | SIGNOFF PASS, 28 checks; clock report fails (2 port registers at +42.8 ps against 30, listed in `signoff/pending`), the other project checks pass (floorplan, X checks, SLVT share, scan shift, spare report, view check); the ECO budgets read +5.7 ps at 580 ps (information; g6: -1.8) |
| Setup, func | +9.0 / +275.2 / +400.4 | +9.0 / +246.7 / +305.1 | +8.7 / +220.2 / +290.0 |
| Setup, shift | +6605 / +6705 / +6760 | +6592 at SS | +6563 at SS |
| Hold | +14.6 / +8.0 / +1.7 | +11.7 / +14.2 / +7.2 | +19.5 / +9.3 / +2.2 |
| Spares | 81 clusters, 972 cells, none changed after placement | unchanged between start and end (81 clusters, 972 cells) | 81 clusters, 972 cells |
| View check (views against flat timing) | within 1.04 ps on 2,476 port checks | 2,475 of 2,476 port checks within 2 ps; `cpl_credit` setup at SS 2.03 ps off (a listed miss) | within 2 ps on 2,476 port checks |
| SLVT share, final | 5.7% (3,726 of 64,920) | 5.7% (3,726 of 64,921) | 25.0% (16,475 of 65,786) |
| Placed cells, utilization | 65,319, 54.6% | 65,320, 54.6%; 1 cell added (a hold buffer), 0.00% of 65,329 | 66,185, 54.9% |
| Port registers against the mean, SS | +28.3 ps | +28.3 ps | +42.8 ps |
| Clock slew at TT | 33.9 ps | 33.9 ps | 29.3 ps |
| Static IR drop VDD / VSS | 1.12% / 1.10% | 1.12% / 1.10% | 0.93% / 1.22% |
| Power on the workload at TT | 78.9 mW | 78.9 mW | 88.9 mW at 1.0 GHz |
| Mutants caught, all / control | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 |

Closed by this work, at the figures of run q1: the views' outside driver
and load (release 1.0's views of `hsc` and `hsc_eco` counted both), the
base reroute stage's stop on a new pin under a held wire, hold at SS,
which the routed repair now keeps 2 ps over at every corner (the grade
had +1.6 ps), and the four surviving mutants. Still open: release 1.2's
clean run; the grade's port registers against the mean (+42.8 ps at SS
against 30, on the `dsp_valid` register's branch) and the ECO revision's
view check (`cpl_credit` 2.03 ps off against 2.0), both in
`signoff/pending`;
setup at SS shrank against r2 (+17.2 to +9.0 ps, the same dispatch read
pointer to gather header path, after a new placement and route) and
against g7 (+9.8 to +8.7 ps, now a replay index to payload macro input),
with no cause found beyond the new placement; the grade's ECO revision is
not built; and CI takes longer than its 20-minute aim.

Both revisions are signed off, and release 1.0 is cut. Run r2 rebuilt the
base and the ECO revision from an empty build folder, gave SIGNOFF PASS at
both levels with every project check passing, and `signoff run ...
--release` then passed at both levels. The base revision's closure took
the enables of the way head registers' and the input queues' clock gates
from registers alone, kept the router's patches out of extraction's
reach, read the constraints after the parasitics everywhere, centred new
clock buffers on their loads, and added a routed repair that routes only
the nets it changes. The ECO revision moved the 82 completion pins to the
eastern third of the north edge and met the 580 ps and 610 ps budgets
with no cell changed. Its routing is checked by the router's checker in a
session of its own, since the router keeps no corner spacing to the wires
that it holds, and the nets in an error are routed again.

What is still open: the thinnest margin is hold at FF (+1.7 ps in the
base, +0.3 ps in the ECO revision, at the first flop of a scan chain), the
routed repair keeps no hold margin, four mutants of sign-off's draw
survive where the specification leaves the behaviour free
(`runs/r2-release.rst`), and CI takes longer than its 20-minute aim.

The 1.0 GHz speed grade, level `hsc_1g`, is signed off, and release 1.1
is cut at commit c06aec3. Run g7, one `make THREADS=12 1g-signoff` in a
clean checkout with an empty build folder, gave SIGNOFF PASS (28 checks)
with every project check passing, and `signoff run signoff/hsc_1g.toml
--release` then passed. g7 started at commit e74af5b; the grade's views
patch (c06aec3) came in during its global routing, before its views
stage, and no input of an earlier stage differs between the two commits.
Its layout is run g6's to the byte (the same DEF), and so are its figures
(`runs/g1-grade.rst`). No input of the released levels'
stages changed since release 1.0 (the diff is in the record), so release
1.0's run r2 stands for `hsc` and `hsc_eco`. The grade has the base
revision's RTL, floorplan, pins, scan and port budgets at a 1.000 ns clock
(`signoff/hsc_1g.toml`, limits `signoff/hsc_1g.limits.toml`), and is built
from a copy of the base flow with its own settings, constraints and
patches (`flow/hsc_1g/`): SLVT first at placement (24.9% final), and early
clocks on the registers that launch the busy stage and the queue reads.
Its layout is `runs/layout-1g.png`.

What is still open in the grade: the thinnest margins are setup +9.8 ps
at SS (the busy stage to a dispatch slot's clock-gate enable) and hold
+1.6 ps at SS on a scan input, where the routed repair, which keeps its
2 ps hold margin at FF only, does not look; the ECO revision's ingress
budget of 580 ps would be missed by 1.8 ps (information, no ECO revision
of the grade is built); and the base revision's reroute stage keeps the
weakness that the grade's patch mends (a new pin under a held wire stops
it). Release 1.0's Liberty views of both revisions count the outside
driver into their clock arcs (about 25 ps at SS, measured on the grade;
`doc/integration.rst`, section "Port budgets"): the grade's views leave
it out, and the base flow's views need the same change, which rebuilds
and signs off both released levels again. The four mutants that survive
at release 1.0 (13, 92, 98 and 104, where the specification leaves the
behaviour free) survive in the grade's sign-off too, and stay open while
the testbench is locked.

From RTL freeze on, an RTL change needs a reason from a report, a review or
a failing test. The latency cases that the design does not bound are listed
in the interface specification with their measured worst latencies, and the
review findings are in the design review.

## Tools

The project needs these tools on `PATH`:

- `signoff`, the installed sign-off command. Its verdict is the project's
  sign-off, and only SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
  KLayout and GNU make, with the ASAP7 platform under `$FLOW_HOME`.
- Rumur (Debian package `rumur`) for `make model` only, and ImageMagick's
  `convert` for `make layout-image` only.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make synth`, `make floorplan`, `make global`, `make place` | the flow through placement, one checkpointed stage each, into `build/hsc/` |
| `make cts`, `make grt`, `make route`, `make repair`, `make reroute`, `make final` | the clock tree, global and detailed routing, the routed repair (threshold swaps and buffers on long nets for setup, buffers for slew and for 2 ps of hold at SS, TT and FF, on the extracted wires), the routing of the nets that the repair changed, and the final database |
| `make gds`, `make views` | the GDS, and the parasitics, late and early timing views, constraints and pin order file of both revisions and of the 1.0 GHz grade for hand-off |
| `make eco`, `make eco-views` | the ECO revision alone from the routed base database, in `build/hsc_eco/`, and its views |
| `make signoff` | rebuilds what is stale up to the GDS and views, runs `signoff run signoff/hsc.toml --record` (both modes, every check) and the project's own checks, then builds the ECO revision and does the same for it with `signoff/hsc_eco.toml` (`make eco-signoff` alone) |
| `signoff run signoff/hsc.toml --release`, `signoff run signoff/hsc_eco.toml --release` | the release bars at each level, after `make signoff`: nothing may be open, and the figures must lie within 2% of the recorded ones |
| `make checks` | the project's own checks: four-state simulation, ECO budgets, SLVT share, scan shift |
| `make spare-report`, `make eco-spare-report` | the spare cells at every stage from placement on (count by type, clusters, distance from the grid, any resized, moved, removed or connected), and between the ECO revision's start and end |
| `make view-check`, `make eco-view-check` | times the slow and fast views (late and early) at the port budgets against the level's flat timing on the same parasitics, within 2 ps |
| `make clock-report` | insertion delay and skew of the routed tree at every corner, with the port registers held within 30 ps of the mean arrival |
| `make eco-count`, `make eco-floorplan` | the ECO's cells added, resized, moved and removed against 3% of the base's instances, and its completion pins' edge, span and order |
| `make test-checks`, `make test-clock-report` | runs each own check on its bad case, where it must fail (views written with the outside driver, a layout with a spare moved, resized, removed and connected, among others) |
| `make layout-image`, `make grid-image`, `make spare-image` | draws the routed layout, the supply grid over state-cache way 0, or the cells with the spare clusters marked, and writes the reduced picture to `runs/` |
| `make pin-table` | prints the plan's pin and macro tables from the final database |
| `make pin-doc PIN_RUN=<run>` | writes the integration notes' pin table (`doc/pins.rst`) from both revisions' pin order files |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets, and to the spare grid (a missing or changed cluster fails) |
| `make early` | sign-off's early checks on the placed database |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI) |
| `make 1g-STAGE` | a stage or target of the base flow for the 1.0 GHz grade, in `build/hsc_1g/` from the copy of the flow in `build/hsc_1g/tree/`: `1g-synth` to `1g-final`, `1g-gds`, `1g-views`, `1g-checks`, `1g-clock-report`, `1g-path-classes CLASS_STAGE=<stage>` (worst paths at SS by class) |
| `make 1g-signoff` | the grade's GDS and views, `signoff run signoff/hsc_1g.toml --record`, the project's own checks on the grade, and the ECO revision's budgets on the grade as information |
| `signoff run signoff/hsc_1g.toml --release` | the grade's release bars, after `make 1g-signoff` |
| `make 1g-layout-image` | the grade's routed layout picture, `runs/layout-1g.png` |
| `make grade-derived`, `make test-grade-derived` | the grade's design description and constraints against what `flow/hsc_1g/derive.sh` writes from the base's, and the check on its bad case |
| `.ci/run` | what CI runs: `make test` beside the flow through placement, then the 1.0 GHz grade's configuration with the lock and design checks and its derived files and its copy of the flow with its patches, the early checks on the placed database, and the floorplan check with its three bad cases |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, message formats and ordering rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/model.rst](doc/model.rst): the protocol and pipeline models and what they found.
- [doc/integration.rst](doc/integration.rst): pins, clock, budgets, supply and views of both revisions, for chip integration.
