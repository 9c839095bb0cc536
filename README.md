# Sargasso-HSC

Sargasso-HSC is the handler state cache and pending-transaction table of one
slice of a NUMA directory. It takes coherence requests and responses from
the mesh stop, finds out whether each message's line is already being
handled, keeps messages to busy lines in per-line wait chains, looks up a
SEC-DED protected directory cache, and dispatches work to the microcoded
handler engines, whose completions wake the next message of a line. The
block is one flat level, `hsc`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with about 48,000 cells and ten memory macros.

![Routed layout](runs/layout.png)

## Targets and results

The latest whole run is f5 (frozen RTL and outline, commit 0e12548 to
a6eb981). Its sign-off judged a layout whose routed repair stage had taken
the wires off 339 nets, so its timing, lvs and parasitics figures come from
sign-off's slack, parasitics, lvs and ir checks run again on the route-stage
database of the same run (f5, route stage), as `runs/f5-signoff.rst`
describes.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, func mode | 1.111 ns at SS, setup uncertainty 33 ps, hold 8 ps | not met: setup WNS -13.1 ps at SS on 129 endpoints (TNS -810 ps), all clock-gate enables fed by the busy stage | f5, route stage |
| Hold, both modes | 8 ps uncertainty, every corner | not met: -3.2 ps at FF from `scan_in[4]` to one scan input; every other path met | f5, route stage |
| Scan shift mode | 10 ns | setup met; hold as above | f5, route stage |
| Clock slew | at most 60 ps at TT | 59.0 ps at the register clock pins (own report; sign-off's clocks check was stopped in f5) | f5, route stage, `make clock-report` |
| Port registers against the mean clock arrival | within 30 ps (sign-off's bar: 55.6 ps) | not met: +45.0 ps at SS, 144 of 2,805 pins over 30 ps (f3: 26.8) | f5, route stage, `make clock-report` |
| Ingress input budget, base (ECO) | 450 ps (580 ps) | base met; ECO budget missed by 6.2 ps at a clock-gate enable (f3: +29.9) | f5, route stage, `make eco-budgets` |
| Dispatch output budget, base (ECO) | 500 ps (610 ps) | ECO budget met with 280.5 ps to spare | f5, route stage, `make eco-budgets` |
| Message to dispatch latency | at most 7 cycles | 7, with the exceptions that the interface lists and measures | f5 (sign-off's bench) |
| Completion to woken dispatch | at most 6 cycles | 6, a victim in flight included | f5 (sign-off's bench) |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.6 | f5 (sign-off's bench) |
| Messages to busy lines | no bubble | 1,000 per 1,000 cycles with an append and a wake on one way every cycle | f5 (sign-off's bench) |
| Cells | about 48,000 (96,000 at most) | 55,965 after synthesis (sign-off's count), 64,207 standard cells in the final layout | f5 |
| Table entries | 96 to 128 | 128 | s2 |
| Outline, frozen with the RTL | rectangle, east-west 1.4 times north-south; die at most 33,862 um2 | die 217.728 x 155.520 um (33,860 um2, 1.400); core 211.680 x 151.200 um | f5 |
| Utilization | 52% at RTL freeze, on the placed design | 51.7% placed | CI at d7f61e9 (same RTL and floorplan as f5) |
| Routing layers | signals M1 to M7, supply M8 and M9 | met in f3 (510,854 um of wire); f5's routing check failed on the 339 opens | f3 |
| DRC and LVS | no class of error beyond a stock block's | not met: 15 M2 wires or vias of the database missing from the GDS, and M2.S.6 (283), M3.S.6 (1,917), V1.M2.EN.2 (18,434) and V1.S.3 (18), which f3 did not have; cause not yet found | f5 |
| Static IR drop | at most 2% per rail | met: 0.86% VDD, 1.10% VSS (f3: 2.28% and 2.19%) | f5 |
| SLVT share | at most 32% of cells | 6.5% final, 10.5% synthesized | f5, route stage, `make slvt-share` |
| Power | (no bar) | 78.2 mW, most of it in the macros (their Liberty views plus the assumed macro power) | f5 |

Figures that involve the memory macros rest on their typical-only timing
views and are estimates, and so are power and IR drop, which take the
macros' power as assumed. The runs are described in
[runs/runs.rst](runs/runs.rst), and `runs/signoff.csv` holds the figures
recorded by f3's sign-off.

## Status

The design is not signed off. f5 closed the static drop with a supply grid
over the register files and froze the outline, and its RTL no longer holds
completions beside a victim, so the wake latency of 6 cycles covers that
case. It misses setup by 13.1 ps at SS on the enables of clock gates written
by the busy stage, hold by 3.2 ps at FF on one scan input, the port
registers' 30 ps window and the ECO ingress budget, and DRC and LVS on
shapes that f3 did not have. These items stand in `signoff/pending` with
their figures. Two ways of repairing timing on the routed wires broke the
wires in this flow, so the routed repair stage only reports timing for now.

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
| `make cts`, `make grt`, `make route`, `make repair`, `make final` | the clock tree, global and detailed routing, the timing report on the routed wires, and the final database |
| `make gds`, `make views` | the GDS, and the parasitics, timing views and constraints of each corner for hand-off |
| `make signoff` | rebuilds what is stale up to the GDS and views, runs `signoff run signoff/hsc.toml --record` (both modes, every check), then the project's own checks |
| `make checks` | the project's own checks: four-state simulation, ECO budgets, SLVT share, scan shift |
| `make clock-report` | insertion delay and skew of the routed tree at every corner, with the port registers held within 30 ps of the mean arrival |
| `make test-checks`, `make test-clock-report` | runs each own check on its bad case, where it must fail |
| `make layout-image`, `make grid-image` | draws the routed layout, or the supply grid over state-cache way 0, and writes the reduced picture to `runs/` |
| `make pin-table` | prints the plan's pin and macro tables from the final database |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off's early checks on the placed database |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI) |
| `.ci/run` | what CI runs: `make test` beside the flow through placement, then the early checks on the placed database, and the floorplan check with its two bad cases |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, message formats and ordering rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/model.rst](doc/model.rst): the protocol and pipeline models and what they found.
