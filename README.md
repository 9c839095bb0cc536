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

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock, func mode | 1.111 ns at SS, setup uncertainty 33 ps, hold 8 ps | met: setup WNS +12.8 ps at SS, +265.4 ps at TT, +354.0 ps at FF | f3, a35d20b |
| Hold, both modes | 8 ps uncertainty, every corner | met: worst +18.1 ps at SS, +3.7 ps at FF | f3 |
| Scan shift mode | 10 ns | setup +6,471 ps at SS, hold as above | f3 |
| Clock slew | at most 60 ps at TT | met: 42.7 ps | f3 |
| Port registers against the mean clock arrival | within 30 ps (sign-off's bar: 55.6 ps) | 26.8 ps at SS | f3, `make clock-report` |
| Ingress input budget, base (ECO) | 450 ps (580 ps) | ECO budget met with 29.9 ps to spare on the routed layout | f3, `make eco-budgets` |
| Dispatch output budget, base (ECO) | 500 ps (610 ps) | ECO budget met with 250.2 ps to spare | f3, `make eco-budgets` |
| Message to dispatch latency | at most 7 cycles | 7, with the exceptions that the interface lists | f3 (sign-off's bench) |
| Completion to woken dispatch | at most 6 cycles | 6; 7 beside a victim in flight (listed) | f3 (sign-off's bench) |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.6 | f3 (sign-off's bench) |
| Messages to busy lines | no bubble | 1,000 per 1,000 cycles with an append and a wake on one way every cycle | f3 (sign-off's bench) |
| Cells | about 48,000 (96,000 at most) | 55,689 after synthesis (sign-off's count), 51,582 logic cells; 69,476 in the final layout, taps included | f3 |
| Table entries | 96 to 128 | 128 | s2 |
| Outline, proposed for RTL freeze | rectangle, east-west 1.4 times north-south | die 216.000 x 155.520 um (33,592 um2); core 211.680 x 151.200 um (32,006 um2), 2.16 um from the die edge | f3 |
| Utilization | 52% at RTL freeze, on the placed design | 52.0% placed, 54.3% in the final layout | f3 |
| SLVT share | at most 32% of cells | 8.5% final, 12.8% synthesized | f3, `make slvt-share` |
| Routing layers | signals M1 to M7, supply M8 and M9 | met: 510,854 um of signal wire, none above M7, 0 router violations | f3 |
| DRC and LVS | no class of error beyond a stock block's | met | f3 |
| Static IR drop | at most 2% per rail | 2.28% VDD, 2.19% VSS | f3 |
| Power | (no bar) | 77.9 mW, of which 54.2 mW in the macros (their Liberty views plus the assumed macro power) | f3 |

Figures that involve the memory macros rest on their typical-only timing
views and are estimates, and so are power and IR drop, which take the
macros' power as assumed. The runs are described in
[runs/runs.rst](runs/runs.rst); run f3 is in
[runs/f3-signoff.rst](runs/f3-signoff.rst), and `runs/signoff.csv` holds
its recorded figures.

## Status

The design is not signed off. The whole sign-off of run f3, on the current
RTL in both modes at every corner, passed every check but the static drop,
which reads 2.28% (VDD) and 2.19% (VSS) against 2% at a state-cache way and
stands in `signoff/pending` with its figure. Setup, hold, clock slew,
electrical limits, DRC, LVS, routing, equivalence, crossings, the bench,
coverage and mutants pass, as do the project's own checks on the same
layout. The run itself ended in SIGNOFF FAIL, because three rows of
`signoff/pending` still stood for the misses of run f2 that f3 no longer
had. They were removed, and a run of slack, clocks, electrical and ir alone on
the same layout then passed the first three and left ir open, as the run
record describes.

The RTL changed after f2: the valid bits and heads of the state-cache ways
moved into flops, so that a message to a busy line costs no bubble, and the
outline above, sized by the floorplan script at 52%, is proposed for RTL
freeze in place of f2's. From freeze on, an RTL change needs a reason from a
report, a review or a failing test. The latency cases that the design does
not bound are listed in the interface specification, and the review
findings that stay open are in the design review.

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
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global and detailed routing, and the final database |
| `make gds`, `make views` | the GDS, and the parasitics, timing views and constraints of each corner for hand-off |
| `make signoff` | rebuilds what is stale up to the GDS and views, runs `signoff run signoff/hsc.toml` (both modes, every check), then the project's own checks |
| `make checks` | the project's own checks: four-state simulation, ECO budgets, SLVT share, scan shift |
| `make clock-report` | insertion delay and skew of the routed tree at every corner, with the port registers held within 30 ps of the mean arrival |
| `make test-checks`, `make test-clock-report` | runs each own check on its bad case, where it must fail |
| `make layout-image` | draws the routed layout and writes the reduced picture `runs/layout.png` |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off's early checks on the placed database |
| `make model` | the Murphi models of the protocol and the pipeline (outside CI) |
| `.ci/run` | what CI runs: `make test`, the flow through placement, the early checks on the placed database, and the floorplan check with its bad case |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, message formats and ordering rules.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/model.rst](doc/model.rst): the protocol and pipeline models and what they found.
