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
| Clock, func mode | 1.111 ns at SS, setup uncertainty 33 ps, hold 8 ps | setup WNS -0.4 ps at SS on 1 endpoint (TNS -0.4 ps), +237.8 ps at TT, +340.5 ps at FF | f2, f9ba497 and 5746d49 |
| Hold, both modes | 8 ps uncertainty, every corner | met: worst +10.4 ps at SS, +4.8 ps at FF | f2 |
| Scan shift mode | 10 ns | setup +6,482 ps at SS, hold as above | f2 |
| Clock slew | at most 60 ps at TT | 70.8 ps on 7 of 11,173 clock pins | f2 |
| Port registers against the mean clock arrival | within 30 ps (sign-off's bar: 55.6 ps) | 25.6 ps at SS | f2, `make clock-report` |
| Ingress input budget, base (ECO) | 450 ps (580 ps) | ECO budget met with 38.1 ps to spare on the routed layout | f2, `make eco-budgets` |
| Dispatch output budget, base (ECO) | 500 ps (610 ps) | ECO budget met with 289.5 ps to spare | f2, `make eco-budgets` |
| Message to dispatch latency | at most 7 cycles | 7, with the exceptions that the interface lists | f2 (sign-off's bench) |
| Completion to woken dispatch | at most 6 cycles | 6; 7 beside a victim in flight (listed) | f2 (sign-off's bench) |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.3 | f2 (sign-off's bench) |
| Cells | about 48,000 (96,000 at most) | 48,616 after synthesis (sign-off's count), 45,288 logic cells; 61,692 in the final layout | f2 |
| Table entries | 96 to 128 | 128 | s2 |
| Outline, proposed for RTL freeze | rectangle, east-west 1.4 times north-south | die 207.792 x 149.580 um (31,082 um2); core 203.472 x 145.260 um (29,556 um2), 2.16 um from the die edge | f2 |
| Utilization | 52% at RTL freeze, on the placed design | 52.2% placed, 54.3% in the final layout | f2 |
| SLVT share | at most 32% of cells | 6.5% final, 10.3% synthesized | f2, `make slvt-share` |
| Routing layers | signals M1 to M7, supply M8 and M9 | met: 446,510 um of signal wire, none above M7, 0 router violations | f2 |
| DRC and LVS | no class of error beyond a stock block's | met | f2 |
| Static IR drop | at most 2% per rail | 2.24% VDD, 2.17% VSS | f2 |
| Power | (no bar) | 76.1 mW, of which 54.2 mW in the macros (their Liberty views plus the assumed macro power) | f2 |

Figures that involve the memory macros rest on their typical-only timing
views and are estimates, and so are power and IR drop, which take the
macros' power as assumed. The runs are described in
[runs/runs.rst](runs/runs.rst); run f2 is in
[runs/f2-signoff.rst](runs/f2-signoff.rst), and `runs/signoff.csv` holds
its recorded figures.

## Status

The design is not signed off. The whole sign-off of run f2, on the current
RTL in both modes at every corner, gave SIGNOFF FAIL with 24 checks passed
and four failing, each listed in `signoff/pending` with its figure: the
static drop (2.24% against 2%), setup at SS (-0.4 ps on one endpoint),
clock slew at TT (70.8 ps against 60 on seven pins) and the slew on the
scan enable at twelve clock-gate test inputs (up to 343 ps against 320).
DRC, LVS, routing, equivalence, crossings, the bench, coverage and mutants
pass, as do the project's own checks on the same layout.

The outline above is proposed for RTL freeze: the placed design fills 52.2%
of that core at an aspect of 1.4. From freeze on, an RTL change needs a
reason from a report, a review or a failing test. The latency cases that
the design does not bound are listed in the interface specification, and
the review findings that stay open are in the design review.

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
