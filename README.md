# Aosta-PBUF

Aosta-PBUF is the shared cell buffer of the switch fabric chip. Two ingress ports from the
distribution crossbar write 256-bit cells into six single-port SRAM slices, and two egress
ports, each feeding a 200 Gb/s link, read them back in per-queue order at one cell per cycle.
The block is built flat in ASAP7 at 1.05 GHz (952 ps), with APB control, full scan and clock
gating. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout: six slices in one row, tables in the south-east](doc/layout.png)

The picture shows the routed design of r18 (292.7 x 195.8 um) with its placement density. Ingress
enters on the west edge above the slices, and egress leaves on the east edge below them.

## Status

The RTL, testbench, protocol models, constraints and the flow to a routed database and merged GDS
are in. The RTL changed after its first freeze (aa0b617) for four cases of a second review of the
plan (R13 to R16 in [doc/design_review.rst](doc/design_review.rst)): acceptance order over both
ingress ports, reset assertion retimed so that no port changes between clock edges, and a retry of
a head after a read ahead. The RTL is now that of commit 25261b3, inside the fixed outline of
292.68 x 195.75 um (core 290.52 x 193.59 um, 47.4% starting utilization). The layout r18 ends in a
close stage that sizes the last setup misses on the routed wires.

The layout r18 is **signed off**: `signoff run signoff/aosta_pbuf.toml` gave SIGNOFF PASS with
28 checks passing (commit e7c7981, layout flow of 25e8c77), and the project's own checks on its
netlist passed (scan shift of all eight chains, four-state reset, SLVT share).
[signoff/pending](signoff/pending) is empty. The kit update by ECO has not been run, so the
ECO's sign-off is open.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack at least 0 | +27.9 ps (r18, sign-off) | `make signoff` |
| hold at FF, both modes | slack at least 0 | +10.1 ps (r18, sign-off) | `make signoff` |
| port registers from the mean clock arrival | 5% of the period (47.6 ps) | 37.3 ps at SS, 0 of 1,194 over (r18, sign-off) | sign-off `clocks` |
| throughput per egress port, uniform load | at least 99% | 99.58% | `make bench`, +test=workload |
| one backlogged queue per egress port, irregular slices | none set | 100% (92.5% before the retry) | +test=hot_queue |
| empty-queue latency, no contention | at most 13 cycles | 11 cycles | `make bench`, +test=latency |
| throughput at RESEQ_DEPTH 3 and 6 | at least 99% | 99.58% and 99.58% | `make depth` |
| cells | about 50,000 | 53,060 synthesized at RESEQ_DEPTH 5 (50,559 before R13 to R16) | `make synth` |
| SLVT share | at most 32% of instances | 8.1% (r18 close netlist) | `make checks` |
| starting utilization | 47% | 47.4% (49.6% after routing) | `make place-check` |
| static IR drop | 2.5% per rail | VDD 1.89% (13.2 mV), VSS 1.57% (11.0 mV) (r18) | sign-off `ir` |
| DRC | no class beyond a stock block's | pass (r18, 120 of 600 windows, as sign-off samples) | sign-off `drc` |
| LVS, routing, equivalence, crossings, gate simulation | clean | pass (r18) | `make signoff` |
| mutants | 85% of all and 70% of control mutants | 29 of 30 and 20 of 20; the survivor is proved to change no output | `make mutants` |
| power on the workload | none set | 132.1 mW, estimate on typical SRAM views (r18) | sign-off `power` |

Figures come from the run records in [runs/](runs/index.rst), r17 and r18 in
[runs/r17_second_review.rst](runs/r17_second_review.rst), built from commit 25261b3's RTL; the
sign-off, bench, mutant and depth figures are from commit e7c7981. Figures that rest on the typical-only
SRAM views are estimates.

Open:

* The ECO stage (`flow/eco.tcl`) for the kit update is untried, and so is its sign-off.
* The layout keeps +27.9 ps of setup at SS, near the plan's 25 ps margin for the kit update's
  capacitance and below its 50 ps on the crossbar wires.
* The cell count is 6% above the requirement's estimate of about 50,000. `RESEQ_DEPTH` stays at
  5, which the first synthesis set.
* The bench reaches the Murphi models' cases through the ports only. Case 6 (every read-ahead
  entry held at once) cannot be forced or seen there, in case 4 only 1 of 80 cells meets a
  conflict, and `egress_stall`'s check that its pool rounds read cells ahead has not been seen to
  fail.
* make decides by file dates, so a fresh clone rebuilds every result.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `aosta_pbuf` |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the egress ordering protocol (`make model`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages: setup, floorplan, pins, power grid, scan, placement, clock tree, routing, final repair, close, ECO |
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
`make place`, `make cts`, `make route`, `make final` (through the close stage, whose database is
signed off), `make model` (outside CI), `make lint`.

The project needs the machine's EDA tools (synthesis, place and route, simulation and
equivalence as named in `tools/`), OpenROAD, Verilator, Yosys, Python 3, Tcl with tcllib, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result and is never committed.
