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

No level is signed off. Run n1 (`runs/n1-scan-enable.rst`) rebuilt the
base revision `hsc` and the 1.0 GHz grade `hsc_1g` from commit f5b2f97 in
a clean clone with an empty build folder. It is the first layout whose
shift mode times `scan_en`, and whose sign-off gates the latencies over
every case of the bench. Run n3 (`runs/n3-eco-revision.rst`) redid every
level from the reroute stage on at 3f3437f, built the ECO revision
`hsc_eco` of that base, and signed off all three levels at 3c15a7e; the
base and the grade gave n1's figures again. Sign-off gives SIGNOFF OPEN at
every level: the two latency goals miss their bounds (47 cycles against
7, 24 against 6) and stand in `signoff/pending` with their cause, and
every other check of sign-off passes. The project's clock report misses
on the base and its ECO revision by 0.6 ps (below).
Release 1.2 (commit 74849ac, run r3) is the last release that was signed
off, at all three levels; its figures stand in its record. Every level
holds 81 clusters of spare cells, and its late and early Liberty views
leave the outside driver and load to the top. The ECO revision
(`runs/layout-eco.png`) moves the completion pins to the north edge; the
grade's layout is `runs/layout-1g.png`. Setup and hold are in ps at SS /
TT / FF; hold is the same in both modes.

| Target | Specification | Base (`hsc`) | ECO revision (`hsc_eco`) | 1.0 GHz grade (`hsc_1g`) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | not signed off: SIGNOFF OPEN, 27 checks passed, goals open (the two latencies) | not signed off: SIGNOFF OPEN, 28 checks passed (frozen included), goals open (the two latencies) | not signed off: SIGNOFF OPEN, 27 checks passed, goals open (the two latencies); every project check passed |
| Clock, func mode | 1.111 ns at SS (grade 1.000 ns), setup uncertainty 33 ps | setup +13.7 / +277.2 / +398.0 | setup +13.7 / +244.7 / +302.7 | setup +10.5 / +220.9 / +270.7 at 1.000 ns |
| Hold, func and shift | 8 ps uncertainty, every corner | +14.4 / +13.1 / +6.2 | +14.4 / +13.1 / +6.2 | +22.3 / +10.3 / +2.2 |
| Scan shift mode, `scan_en` switching | 10 ns, `scan_en` from 3.0 ns (setup) and 0 (hold) | setup +6,018 / +6,215 / +6,323 (a `scan_en` path at each); `scan_en` hold +20.0 ps at FF on 14,851 endpoints | setup +6,018 / +6,215 / +6,323; `scan_en` hold +20.0 ps at FF on 14,851 endpoints | setup +6,276 / +6,426 / +6,498; `scan_en` hold +20.7 ps at FF on 14,851 endpoints |
| Clock slew | at most 60 ps at TT | 34.0 ps | 34.0 ps | 30.4 ps |
| Port registers against the mean clock arrival | within 30 ps (sign-off's bar 55.6 ps, grade 50) | missed: +30.6 ps at SS on 2 pins (project's clock report); sign-off's bar met | missed: +30.6 ps at SS on 2 pins, the base's tree (project's clock report); sign-off's bar met | +22.8 ps at SS |
| Ingress input budget | 450 ps base, 580 ps ECO | met; +134.8 at 580 ps | +134.8 at 580 ps | 450 ps met; +9.4 at 580 ps (information) |
| Dispatch output budget | 500 ps base, 610 ps ECO | met; +307.1 at 610 ps | +307.1 at 610 ps | 500 ps met; +162.2 at 610 ps (information) |
| ECO changes | at most 3% of instances, no clock cell, no flop | | 1 of 65,321 cells moved (`cpl_credit`'s port buffer), none added; ports, logic, clock tree, outline and pin order frozen but the 82 completion pins (sign-off, 7 of 7) | (no ECO revision of the grade) |
| Spare cells | about 80 clusters, about 1.5% of the placed instances | 81 clusters, 972 cells; none changed after placement | 81 clusters, 972 cells; none changed by the ECO | 81 clusters, 972 cells; none changed after placement |
| Views against flat timing | within 2 ps (project check) | within 0.98 ps on 2,476 port checks | within 0.96 ps on 2,476 port checks | within 0.81 ps on 2,476 port checks |
| Message to dispatch latency | at most 7 cycles | missed: 47, a request parked on a full set in the workload run; 25 for the workload's other messages, which queue behind older dispatches (diagnostic build, run n1); 10 in the exception bursts and the four-wake burst; 7 where a message meets at most one older dispatch | same RTL and bench | same, bench at 1.0 ns |
| Completion to woken dispatch | at most 6 cycles | missed: 24, woken messages queued in the workload run; 16, a completion behind two updates of its bank; 9 in the four-wake burst; 6 otherwise, a victim in flight included | same RTL and bench | same, bench at 1.0 ns |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.6; 1,000 on one busy way | same RTL | 999.6; 1,000 on one busy way |
| Cells | about 48,000 (96,000 at most) | 55,565 after synthesis, 65,311 placed | the base's cells | 55,565 after synthesis, 66,213 placed |
| Outline, frozen with the RTL | east-west 1.4 times north-south, die at most 33,862 um2 | die 217.728 x 155.520 um (33,861 um2), core 211.680 x 151.200 um | same | same |
| Utilization | 52% at RTL freeze, placed | 54.6% after routing | 54.6% after routing | 54.9% after routing |
| Routing layers | signals M1 to M7, supply M8 and M9 | met, 487,773 um of signal wire | met, 489,747 um of signal wire | met, 491,551 um of signal wire |
| DRC and LVS | no class of error beyond a stock block's | met (LVS 7 of 7, 0 router violations) | met (LVS 7 of 7, 0 router violations) | met (LVS 7 of 7, 0 router violations) |
| Static IR drop | at most 2% per rail | 1.11% VDD, 1.10% VSS | 1.11% VDD, 1.10% VSS | 0.93% VDD, 1.22% VSS |
| SLVT share | at most 32% of cells | 6.0% final, 10.6% synthesized | 6.0% final | 25.0% final, 10.6% synthesized |
| Power | (no bar) | 79.0 mW on the workload at TT | 79.0 mW on the workload at TT | 88.9 mW at 1.0 GHz |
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
stay in their records. Its sign-off held `scan_en` constant in both modes,
so no path from it was timed, and its latency goals saw only the cases
that meet the bounds. Run n1 mends the first and lists the second, run n3
builds the ECO revision on n1's base, and neither is a release.

What is still open:

- The latency bounds. The gated figures take every case of the latency,
  burst and workload runs and miss at every level (`signoff/pending`). The
  bounds hold for a message that meets at most one older dispatch
  (interface specification, "Latencies"); meeting them in the workload,
  the bursts and the exception cases needs changes to issue, dispatch and
  the completion path in the frozen RTL.
- The clock report of the base and its ECO revision: two port register
  pins +30.6 ps from the mean clock arrival at SS against 30
  (`signoff/pending`). Mending it needs a new clock tree, and so a new
  layout.
- The error overflow flag in `dsp_data[26]`, a change in the metal layers
  alone, is deferred. It was built on release 1.2's databases
  (`runs/t1-trial.rst`, `runs/f1-fix.rst`). Its patches, scripts and
  sign-off configurations (`eco/fix.mk`, `eco/fix*.tcl`,
  `eco/overflow*.patch`, `signoff/hsc*_fix*.toml`) stay in the tree outside
  the build and CI, and run at commit c1fdc80.
- The timing views are of the functional mode and carry no arc from
  `scan_en`; the top times the test mode with the netlist, SPEF and the
  shift constraints.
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
| `make scan-enable-report`, `make eco-scan-enable-report` | the paths from `scan_en` in the shift mode at every corner, by kind of load (scan flops, clock gates, macro pins), with the worst slack of each; it fails where the mode leaves them untimed, and `make test-scan-enable-report` shows it failing on a shift mode that holds `scan_en` high |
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
