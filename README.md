# Aosta-PBUF

Aosta-PBUF is the shared cell buffer of the switch fabric chip. Two ingress ports from the
distribution crossbar write 256-bit cells into six single-port SRAM slices, and two egress
ports, each feeding a 200 Gb/s link, read them back in per-queue order at one cell per cycle.
The block is built flat in ASAP7 at 1.05 GHz (952 ps), with APB control, full scan and clock
gating. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout: six slices in one row, tables in the south-east](doc/layout.png)

The picture shows the routed design of r15 (292.7 x 195.8 um) with its placement density. Ingress
enters on the west edge above the slices, and egress leaves on the east edge below them.

## Status

The RTL, testbench, protocol models, constraints and the flow to a routed database and merged GDS
are in. The design is **not signed off**: the one whole sign-off run (r07) ended SIGNOFF FAIL, and
the layout that carries its fixes (r15) has had only part of the sign-off. The RTL is frozen at
commit aa0b617, with a fixed outline of 292.68 x 195.75 um (core 290.52 x 193.59 um at 47.0%
starting utilization). The ECO stage is untried.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack at least 0 | +26.0 ps (r07, sign-off); +20.1 ps (r15, sign-off timing only) | `make signoff` |
| hold at FF, both modes | slack at least 0 | +4.3 ps (r07, sign-off); +9.2 ps (r15) | `make signoff` |
| port registers from the mean clock arrival | 5% of the period (47.6 ps) | 34.7 ps (r07); 24.7 ps at SS (r15, own report) | `make clock-report` |
| throughput per egress port, uniform load | at least 99% | 99.50% | `make bench`, +test=workload |
| empty-queue latency, no contention | at most 13 cycles | 11 cycles | `make bench`, +test=latency |
| throughput at RESEQ_DEPTH 3 and 6 | at least 99% | 99.40% and 99.47% | `make depth` |
| cells | about 50,000 | 50,559 synthesized at RESEQ_DEPTH 5 (r01 chose the depth) | `make synth` |
| SLVT share | at most 32% of instances | 3.1% (r15 final netlist) | `make checks` |
| starting utilization | 47% | 47.0% (49.4% after routing) | `make place-check` |
| static IR drop | 2.5% per rail | VDD 1.89% (13.2 mV), VSS 1.57% (11.0 mV) on r15; VDD 2.63% failed on r07 | sign-off `ir` |
| DRC | no class beyond a stock block's | pass on r15 (120 of 600 windows, as sign-off samples); r07 had 502 markers at supply via stacks | sign-off `drc` |
| LVS, routing, equivalence, crossings, gate simulation | clean | pass (r07) | `make signoff` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the survivor is proved to change no output | `make mutants` |
| power on the workload | none set | 132.1 mW, estimate on typical SRAM views (r07) | sign-off `power` |

Figures come from the run records in [runs/](runs/index.rst); the r07 and r15 layouts were built
from commit fca8834's RTL with the egress output reset of aa0b617. Figures that rest on the
typical-only SRAM views are estimates.

[signoff/pending](signoff/pending) lists open items with their figures; it is empty because no
check is known to fail on r15, but the whole sign-off has not yet been run on that layout.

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
placed netlist with the RTL, the scan shift, four-state reset and SLVT checks, and the depth
test. `make signoff` builds every result from the RTL to the merged GDS, runs the project's own
checks on the final netlist and then the whole sign-off. Other targets: `make synth`,
`make place`, `make cts`, `make route`, `make final`, `make model` (outside CI), `make lint`.

The project needs the machine's EDA tools (synthesis, place and route, simulation and
equivalence as named in `tools/`), OpenROAD, Verilator, Yosys, Python 3, Tcl with tcllib, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result and is never committed.
