# Aosta-PBUF

Aosta-PBUF is the shared cell buffer of the switch fabric chip. Two ingress ports from the
distribution crossbar write 256-bit cells into six single-port SRAM slices, and two egress
ports, each feeding a 200 Gb/s link, read them back in per-queue order at one cell per cycle.
The block is built flat in ASAP7 at 1.05 GHz (952 ps), with APB control, full scan and clock
gating. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Placed layout: six slices in one row, tables in the south-east](doc/layout_placed.png)

The picture shows the placed design of r04 (292.6 x 195.8 um) with placement density.

## Status

The RTL, testbench, constraints and the flow through placement are in; the design is **not
signed off**. No whole sign-off run has been made yet, and the clock tree, routing, GDS and
ECO stages have only been tried. RTL freeze has not been declared.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 952 ps | +43.9 ps WNS at placement, 0 TNS | r04, `make place` |
| hold at FF | 8 ps uncertainty | not run at this depth; -2.7 ps after routing at depth 4 | r02 |
| throughput per egress port, uniform load | at least 99% | 99.50% | `make bench`, +test=workload |
| empty-queue latency | at most 13 cycles | 11 cycles | `make bench`, +test=latency |
| throughput at RESEQ_DEPTH 3 and 6 | at least 99% | 99.40% and 99.47% | `make depth` |
| cells | about 50,000 | 50,419 (RESEQ_DEPTH 5) | r01, `make synth` |
| SLVT share | at most 32% | 5.3% after synthesis | r01 |
| starting utilization | 47% | 47.0% | r04, `make place-check` |
| port budgets, exceptions | as specified | early sign-off passes | `make early` |
| static IR drop | 2.5% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Figures are from the commit that carries this README unless a run record says otherwise.
Figures that rest on the typical-only SRAM views are estimates.

Open items are listed in [signoff/pending](signoff/pending) with their figures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `aosta_pbuf` |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the egress ordering protocol (`make model`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages: setup, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO |
| `tools/` | the tool layer: synthesis script, tool commands, equivalence job; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which calls it step by step). It runs the
bench and the mutation and coverage checks, synthesis, placement, early sign-off on the placed
design, the project's checks of the placed design and their self-tests, equivalence of the
placed netlist with the RTL, and the depth test. Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make model`, `make lint`.

The project needs the machine's EDA tools (synthesis, place and route, simulation and
equivalence as named in `tools/`), OpenROAD, Verilator, Yosys, Python 3, Tcl with tcllib, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result and is never committed.
