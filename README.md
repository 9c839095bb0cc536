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
| Clock | 1.111 ns at SS, setup uncertainty 33 ps, hold 8 ps | setup WNS -48.7 ps, TNS -987 ps with ideal clocks and placement parasitics (within the 5% allowed before the clock tree) | p2, d3fbe36 |
| Hold | 8 ps uncertainty, also at FF | +22.5 ps at SS, -9.6 ps at FF before the clock tree | p2, d3fbe36 |
| Ingress input budget, base (ECO) | 450 ps (580 ps) | +208 ps (+78 ps) | p2, d3fbe36 |
| Dispatch output budget, base (ECO) | 500 ps (610 ps) | +429 ps (+319 ps) | p2, d3fbe36 |
| Message to dispatch latency | at most 7 cycles | 7, with the exceptions that the interface lists | b1, 3709bb3 |
| Completion to woken dispatch | at most 6 cycles | 6; 7 beside a victim in flight (listed) | b1, 3709bb3 |
| Sustained throughput | at least 980 messages per 1,000 cycles | 999.8 | b1, 3709bb3 |
| Cells | about 48,000 (96,000 at most) | 48,150 after synthesis, 44,817 logic cells | p2, d3fbe36 |
| Table entries | 96 to 128 | 128 | s2 |
| Outline | rectangle, east-west 1.4 times north-south | core 202.608 x 144.720 um, die 206.928 x 149.040 um | p2, d3fbe36 |
| Utilization | 52% at RTL freeze | 51.9% | p2, d3fbe36 |
| SLVT share | at most 32% of cells | 8.0% placed, 12.7% synthesized | p2, d3fbe36 |
| Routing layers | signals M1 to M7, supply M8 and M9 | held by the floorplan check (not routed yet) | p2 |
| Static IR drop | at most 2% per rail | not measured yet | |

Figures that involve the memory macros rest on their typical-only timing
views and are estimates. The runs are described in [runs/runs.rst](runs/runs.rst).

## Status

The design is not signed off. The RTL, the testbench, the protocol models
and the flow through placement are in place, and placed timing is within 5%
of the period before the clock tree. The worst paths run from the
completion queue to the directory's forwarding logic, and a register
between the two is the next RTL change. The clock tree, scan stitching,
routing, GDS and the whole sign-off run are still to come. The latency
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
| `make synth`, `make floorplan`, `make global`, `make place` | the flow, one checkpointed stage each, into `build/hsc/` |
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
