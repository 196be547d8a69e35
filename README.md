# Aosta-PBUF

Aosta-PBUF is the shared cell buffer of the switch fabric chip. Two ingress ports from the
distribution crossbar write 256-bit cells into six single-port SRAM slices, and two egress
ports, each feeding a 200 Gb/s link, read them back in per-queue order at one cell per cycle.
The block is built flat in ASAP7 at 1.05 GHz (952 ps), with APB control, full scan and clock
gating. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout: six slices in one row, tables in the south-east](doc/layout.png)

The picture shows the routed frozen design of r21 (292.7 x 195.8 um) with its placement density.
Ingress enters on the west edge above the slices, and egress leaves on the east edge below them.
The units are shown in colour in the floorplan section of the plan.

## Status

Release 1.0 is commit bd47ae7, on which both release runs (`signoff run ...
--release`) passed ([runs/r22_release.rst](runs/r22_release.rst)). Two builds are signed off at the
specification's limits by the machine's `signoff` command, which is the project's sign-off:

* the frozen build, `signoff/aosta_pbuf.toml`: the RTL of commit 03bdd09 (after the review item
  R17) through synthesis, floorplan, scan, placement, clock tree, routing and the close stage;
* the ECO build, `signoff/aosta_pbuf_eco.toml`: the kit update (`eco/kit_update.py`) applied to a
  copy of the installed ASAP7 kit, and the ECO stages on the frozen database under it.

`make signoff` from a clean checkout of be8e98f (run r21, 85 minutes) rebuilt both and ended:

```
SIGNOFF PASS aosta_pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS aosta_pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
```

The project's own checks passed on both final netlists (scan shift of all eight chains,
four-state reset, SLVT share), and so did the ECO's own targets (no banned instance, no macro, pin
or supply shape moved) and the kit update's test. [signoff/pending](signoff/pending) is empty.

| target | specification | frozen build (r21) | ECO build (r21) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack at least 0 | +13.4 ps | +9.5 ps |
| hold at FF, both modes | slack at least 0 | +10.8 ps | +12.7 ps |
| port registers from the mean clock arrival | 5% of the period (47.6 ps) | 25.7 ps at SS | 39.9 ps at SS |
| throughput per egress port, uniform load | at least 99% | 99.58% | 99.58% (same RTL) |
| empty-queue latency, no contention | at most 13 cycles | 11 cycles | 11 cycles |
| SLVT share | at most 32% of instances | 4.5% | 4.4% |
| starting utilization | 47% | 47.4% (49.6% after routing) | 50.9% after the ECO |
| outline | 57,290 to 57,295 um2, aspect 1.49 to 1.51 | 292.68 x 195.75 um, 57,292 um2, 1.495 | the same |
| static IR drop | 2.5% per rail | VDD 1.89%, VSS 1.57% | VDD 1.89%, VSS 1.57% |
| DRC | no class beyond a stock block's | pass (120 of 600 windows, as sign-off samples) | pass (120 of 600 windows) |
| LVS, routing, equivalence, crossings, gate simulation | clean | pass | pass |
| banned cells after the kit update | none | 37,941 instances | 0 |
| macros, pins, power straps | not moved by the ECO | | none moved (frozen check and own diff) |
| mutants | 85% of all and 70% of control mutants | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| cells | about 50,000 | 53,460 synthesized | |
| power on the workload | none set | 132.3 mW, estimate | 134.2 mW, estimate |

Every figure comes from run r21 ([runs/r21_clean_signoff.rst](runs/r21_clean_signoff.rst)), the
clean-checkout `make signoff` of commit be8e98f, with the figures in
[runs/signoff.csv](runs/signoff.csv). Figures that rest on the typical-only SRAM views are
estimates. The throughput and latency come from the RTL bench, which both configurations run.

Checks that sign-off found not applicable:

* `frozen` (frozen build): nothing precedes the frozen build. The ECO's configuration holds the
  frozen table, which passed.
* `antenna`: the ASAP7 kit states no antenna rules. The flow's own antenna check found none.
* `rebuilt`: no view is committed, so no committed view is compared with a rebuilt one.
* `levels`: the block is one flat level; its macros are the kit's SRAMs and register files.
* `faults`: the project lists no faults of its own for sign-off to plant. The bench's strength is
  judged by the mutants check.
* `record` (in r21 only): that run wrote its figures to `runs/signoff.csv` with `--record`
  instead of comparing them. The release runs compared them.

Open:

* The cell count is 7% above the requirement's estimate of about 50,000. `RESEQ_DEPTH` stays at
  5, which the first synthesis set.
* The ECO keeps +9.5 ps of setup at SS. The flow's own timing differs from sign-off's by up to
  9 ps on the ingress inputs, because the two resolve the port budgets' mean clock arrival with
  different corners loaded.
* The bench reaches the Murphi models' cases through the ports only. Case 6 (every read-ahead
  entry held at once) cannot be forced or seen there, in case 4 only 1 of 80 cells meets a
  conflict, and `egress_stall`'s check that its pool rounds read cells ahead has not been seen to
  fail.
* The hold buffers are 10% of the instances (6,568 in the frozen build). Most pad the ingress
  inputs against their 0 ps minimum input delay and the slices' inputs against the 50 ps hold
  time of their typical-only view. The split is in r21.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `aosta_pbuf` |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the egress ordering protocol (`make model`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages: setup, floorplan, pins, power grid, scan, placement, clock tree, routing, final repair, close, the ECO's two stages, hand-off views |
| `eco/` | the kit update script and its make rules |
| `tools/` | the tool layer: synthesis script, tool commands, equivalence job; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configurations of the frozen build and the ECO, the specification's locked limits, open items |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which calls it step by step). It runs the
bench and the mutation and coverage checks, synthesis, placement, early sign-off on the placed
design, the project's checks of the placed design and their self-tests, equivalence of the
placed netlist with the RTL, the scan shift, four-state reset and SLVT checks, and the depth
test. `make signoff` builds every result from the RTL to the merged GDS of the frozen build, the
kit update and the ECO on it, and runs the project's own checks and the whole sign-off of each
(`RECORD=--record` writes the figures to `runs/signoff.csv`). `make views` and `make views-eco`
write the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of each build, and `make
views-check` reads them back. Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make final` (through the close stage, whose database is signed off), `make kit`, `make eco`,
`make path-classes`, `make model` (outside CI), `make lint`.

Each stage depends on content stamps of what it reads (script, settings, constraints, input
database), kept in `build/stamps/`, so a fresh checkout with its build folder kept redoes nothing,
and a changed script redoes its own stage and those whose inputs then change.

The project needs the machine's EDA tools (synthesis, place and route, simulation and
equivalence as named in `tools/`), OpenROAD, Verilator, Yosys, Python 3, Tcl with tcllib, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result and is never committed.
