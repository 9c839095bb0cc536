# Sargasso-HSC

Sargasso-HSC is the handler state cache and pending-transaction table of one
slice of a NUMA directory. It takes coherence requests and responses from
the mesh stop, finds out whether each message's line is already being
handled, keeps messages to busy lines in per-line wait chains, looks up a
SEC-DED protected directory cache, and dispatches work to the microcoded
handler engines, whose completions wake the next message of a line. The
block is one flat level, `hsc`, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C),
with about 48,000 cells and ten memory macros.

![Placed design](runs/place.png)

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Clock | 1.111 ns at SS, setup uncertainty 33 ps, hold 8 ps | setup WNS +23.0 ps, TNS 0 with ideal clocks (gates 60 ps early) and placement parasitics | p3, f9ba497 |
| Clock, after the tree and global route | the same | setup WNS +8.5 ps, hold +15.5 ps at SS and +11.2 ps at FF, on the earlier RTL | g1, bc9a2c6 |
| Hold | 8 ps uncertainty, also at FF | +18.5 ps at SS, -9.5 ps at FF before the clock tree | p3, f9ba497 |
| Ingress input budget, base (ECO) | 450 ps (580 ps) | +284 ps (+154 ps) | p3, f9ba497 |
| Dispatch output budget, base (ECO) | 500 ps (610 ps) | +428 ps (+318 ps) | p3, f9ba497 |
| Message to dispatch latency | at most 7 cycles | 7, with the exceptions that the interface lists | make test on f9ba497 |
| Completion to woken dispatch | at most 6 cycles | 6; 7 beside a victim in flight (listed) | make test on f9ba497 |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.3 | make test on f9ba497 (CI run) |
| Cells | about 48,000 (96,000 at most) | 48,626 after synthesis, 45,288 logic cells | p3, f9ba497 |
| Table entries | 96 to 128 | 128 | s2 |
| Outline | rectangle, east-west 1.4 times north-south | core 203.472 x 145.260 um | p3, f9ba497 |
| Utilization | 52% at RTL freeze | 52.2% | p3, f9ba497 |
| SLVT share | at most 32% of cells | 5.4% placed, 10.3% synthesized | p3, f9ba497 |
| Routing layers | signals M1 to M7, supply M8 and M9 | held by the floorplan check | p3 |
| Static IR drop | at most 2% per rail | not measured yet | |

Figures that involve the memory macros rest on their typical-only timing
views and are estimates. The runs are described in [runs/runs.rst](runs/runs.rst).

## Status

The design is not signed off. The RTL, the testbench, the protocol models
and the flow through placement are in place, and placed timing meets the
clock before the tree. On the earlier RTL
of commit bc9a2c6, the scan chains were stitched and the clock tree and
global route were built with setup and hold met (runs c1 and g1), and
detailed routing has started. The GDS and the whole sign-off run are still
to come. The latency
cases that the design does not bound are listed in the interface
specification, and the review findings that stay open are in the design
review.

## Tools

The project needs these tools on `PATH`:

- `signoff`, the installed sign-off command. Its verdict is the project's
  sign-off, and only SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
  KLayout and GNU make, with the ASAP7 platform under `$FLOW_HOME`.
- Rumur (Debian package `rumur`) for `make model` only.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make synth`, `make floorplan`, `make global`, `make place` | the flow through placement, one checkpointed stage each, into `build/hsc/` |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global and detailed routing, and the final database, GDS and views |
| `make checks` | the project's own checks: four-state simulation, ECO budgets, SLVT share, scan shift |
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
