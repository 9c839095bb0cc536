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

Release 1.2 stands at commit 74849ac. All three levels come from run r3
(`runs/r3-release.rst`): one build in a clean clone with an empty build
folder, whose stages all rest on that commit's content (the clone moved on
from b1bbe31 through 7d6b4d2 as the build went, and make redid each stage
whose input changed; the record shows how), which rebuilt the base revision `hsc`, its ECO
revision `hsc_eco` and the 1.0 GHz grade `hsc_1g`, gave SIGNOFF PASS at
each with every project check passing, and then passed `signoff run ...
--release` at each. Later commits change the run records, the documents
and the pending list alone. Every level holds 81 clusters of spare cells for a
later change in the metal layers alone, and its late and early Liberty
views leave the outside driver and load to the top. The ECO revision
(`runs/layout-eco.png`) moves the completion pins to the north edge; the
grade's layout is `runs/layout-1g.png`. Setup and hold are in ps at SS /
TT / FF; hold is the same in both modes.

| Target | Specification | Base (`hsc`) | ECO revision (`hsc_eco`) | 1.0 GHz grade (`hsc_1g`) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level, and at release | SIGNOFF PASS, 28 checks; every project check; release PASS (29 checks, record included) | SIGNOFF PASS, 29 checks (lock and frozen included); every project check; release PASS (30 checks, record included) | SIGNOFF PASS, 28 checks; every project check; release PASS (29 checks, record included) |
| Clock, func mode | 1.111 ns at SS (grade 1.000 ns), setup uncertainty 33 ps | setup +8.6 / +284.6 / +403.6 | setup +8.6 / +244.5 / +305.1 | setup +13.0 / +223.0 / +271.1 at 1.000 ns |
| Hold, func and shift | 8 ps uncertainty, every corner | +11.6 / +12.8 / +6.5 | +11.6 / +12.8 / +6.5 | +17.5 / +10.5 / +2.5 |
| Scan shift mode | 10 ns | met (setup +6,601 at SS) | met (setup +6,595 at SS) | met (setup +6,590 at SS) |
| Clock slew | at most 60 ps at TT | 34.1 ps | 34.1 ps | 30.7 ps |
| Port registers against the mean clock arrival | within 30 ps (sign-off's bar 55.6 ps, grade 50) | +27.7 ps at SS | +27.7 ps at SS | +23.9 ps at SS |
| Ingress input budget | 450 ps base, 580 ps ECO | met; +136.0 at 580 ps | +136.0 ps at 580 ps | 450 ps met; +9.9 at 580 ps (information) |
| Dispatch output budget | 500 ps base, 610 ps ECO | met; +307.3 at 610 ps | +307.3 ps at 610 ps | 500 ps met; +163.1 at 610 ps (information) |
| ECO changes | at most 3% of instances, no clock cell, no flop | | 1 of 65,332 cells changed (`cpl_credit`'s port buffer moved to its new pin); frozen ports, logic, clock tree, outline, pins and pin order (sign-off, 7 of 7) | (no ECO revision of the grade) |
| Spare cells | about 80 clusters, about 1.5% of the placed instances | 81 clusters, 972 cells; none changed after placement | unchanged between the ECO's start and end | 81 clusters, 972 cells; none changed after placement |
| Views against flat timing | within 2 ps (project check) | within 1.06 ps on 2,476 port checks | within 1.06 ps on 2,476 port checks; `cpl_credit` within 0.31 ps (run q1: 2.03) | within 0.82 ps on 2,476 port checks |
| Message to dispatch latency | at most 7 cycles | 7, with the exceptions that the interface lists and measures | same RTL | same RTL, bench at 1.0 ns |
| Completion to woken dispatch | at most 6 cycles | 6, a victim in flight included | same RTL | same RTL |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.6; 1,000 on one busy way | same RTL | 999.6; 1,000 on one busy way |
| Cells | about 48,000 (96,000 at most) | 55,565 after synthesis, 65,322 placed | same cells, 65,322 placed | 55,565 after synthesis, 66,213 placed |
| Outline, frozen with the RTL | east-west 1.4 times north-south, die at most 33,862 um2 | die 217.728 x 155.520 um (33,861 um2), core 211.680 x 151.200 um | same | same |
| Utilization | 52% at RTL freeze, placed | 52.2% placed, 54.6% after routing | 54.6% after routing | 54.9% after routing |
| Routing layers | signals M1 to M7, supply M8 and M9 | met, 487,605 um of signal wire | met, 489,575 um of signal wire | met, 491,603 um of signal wire |
| DRC and LVS | no class of error beyond a stock block's | met (LVS 7 of 7, 0 router violations) | met (LVS 7 of 7, 0 router violations) | met (LVS 7 of 7, 0 router violations) |
| Static IR drop | at most 2% per rail | 1.12% VDD, 1.10% VSS | 1.12% VDD, 1.10% VSS | 0.93% VDD, 1.22% VSS |
| SLVT share | at most 32% of cells | 5.8% final, 10.6% synthesized | 5.8% final | 25.0% final, 10.6% synthesized |
| Power | (no bar) | 78.9 mW on the workload at TT | 78.9 mW | 88.9 mW at 1.0 GHz |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 | 30 of 30 / 18 of 20 |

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
| 1.2 | 74849ac | `hsc`, `hsc_eco`, `hsc_1g` | r3 (`runs/r3-release.rst`) | spare cells at every level; late and early views without the outside driver and load; 2 ps of hold at SS, TT and FF; the four surviving mutants tested or argued equivalent |

Release 1.2 replaces releases 1.0 and 1.1 at every level; their figures
stay in their records. It closes what release 1.1 left open: the views
counted the outside driver (about 25 ps at SS) and the 5 fF load (14.2 ps
on every clock-to-output arc), now measured against flat timing by `make
view-check` at every level; hold at SS and TT, which the routed repair now
keeps 2 ps over at every corner (the grade had +1.6 ps at SS); the base
reroute stage's stop on a new pin under a held wire; and the four mutants
that survived release 1.0 (13 and 92 now have tests, 98 and 104 are argued
equivalent, `runs/m2-mutants.rst`). Run r3 also closed the two misses of
the development run q1 (`runs/q1-spares.rst`): the ECO revision moves the
port buffer of `cpl_credit` to its new pin, so that its views agree with
flat timing, and the grade's clock tree brings port registers that it
clocks more than 25 ps late back to the mean.

Release 1.3 is under way and not yet signed off. It adds the error
overflow flag in `dsp_data[26]` as a change in the metal layers alone on
the spare cells of each level of release 1.2 (levels `hsc_fix`,
`hsc_eco_fix` and `hsc_1g_fix`, `eco/fix.mk`; integration notes, "The
error overflow flag (release 1.3)"). The trial on the base
(`runs/t1-trial.rst`) passed equiv and rtl through the port, and run f1
(`runs/f1-fix.rst`) is the first build of the three levels. In run f1,
`hsc_fix` gave SIGNOFF PASS (29 checks) with every project check passing:
setup +8.6 / +284.6 / +393.1 ps and hold +11.6 / +12.8 / +6.5 ps at SS /
TT / FF, 18 spares used and 954 left, the output and skid flops within 2.7 ps
of the mean clock arrival. `hsc_eco_fix` and `hsc_1g_fix` were routed but
are not yet signed off, and no level has passed `--release`.

What is still open:

- Setup at SS in the base revision, and on the same path in the ECO
  revision, shrank against release 1.0 (+17.2 to +8.6 ps). The worst path, from the replay index to a state-cache list
  head, has 81.7 ps of clock skew against it on the tree that was built
  again with the spares; release 1.0 kept no register arrivals, so how the
  loss divides between the tree and the data path is not known
  (`runs/r3-release.rst`, "Thinnest margins and their causes").
- Hold at FF in the grade shrank against release 1.1 (+3.7 to +2.5 ps), on
  a scan hop that the routed repair's 2 ps margin left alone.
- Release 1.3: sign-off of each level made by the change, then `--release`
  at each (`runs/f1-fix.rst`). The change alters every signal mask (M1 to
  M7), since the reroute stage lets the router use M6 and M7, which it
  took for three long nets.
- The grade's ECO revision is not built.
- CI takes longer than its 20-minute aim.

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
| `make fix-src`, `make test-fix-src` | lays `eco/overflow.patch` without fuzz onto copies of `rtl/` and `tb/` in `build/fix/src`, and fails that on a copy whose context changed |
| `make LEVEL`, `make LEVEL-views`, `make LEVEL-signoff` | for `hsc_fix`, `hsc_eco_fix` and `hsc_1g_fix`: the error overflow change on the released level's final database (`eco/fix.tcl`: spares connected, timed before routing, changed nets routed by the reroute stage), its hand-off views and layer report, and sign-off with the project's checks (`LEVEL-checks`), the used spares among them; `hsc_fix_trial` is the smallest case |
| `make test-fix-spare-report` | the spare report on `hsc_fix` with a list that leaves out a used spare, where it must fail |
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
