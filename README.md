# Aosta-PBUF

Aosta-PBUF is the shared cell buffer of the switch fabric chip. Two ingress ports from the
distribution crossbar write 256-bit cells into six single-port SRAM slices, and two egress
ports, each feeding a 200 Gb/s link, read them back in per-queue order at one cell per cycle.
The block is built flat in ASAP7 at 1.05 GHz (952 ps), with APB control, full scan and clock
gating. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout: six slices in one row, tables in the south-east](doc/layout.png)

The picture shows the routed frozen design of release 1.1 (r27, 292.7 x 195.8 um) with its
placement density, drawn by `scripts/layout_picture.sh` from the close stage's DEF.
Ingress enters on the west edge above the slices, and egress leaves on the east edge below them.
The units are shown in colour in the floorplan section of the plan.

## Status

Release 1.1 is commit ef16a1d, on which both release runs (`signoff run ... --release`) passed
([runs/r28_release_1_1.rst](runs/r28_release_1_1.rst)). Release 1.0 is commit bd47ae7
([runs/r22_release.rst](runs/r22_release.rst)). 1.1 changes no limit, RTL or bench file, and keeps
1.0's outline, pins and pin order, macros, supply shapes and LEF view (`make release-compare`
against a build of 1.0 from its commit), so it replaces 1.0 in place. It repairs hold only where
the routed wires miss, takes out or shrinks the hold buffers that paths no longer need, orders the
scan chains along the clock tree, leads the slices' clock pins on branches of their own, reads the
port budgets as sign-off does, and redoes the kit-update ECO on its own frozen database (runs r23
to r26).

Two builds are signed off at the specification's limits by the machine's `signoff` command, which
is the project's sign-off:

* the frozen build, `signoff/aosta_pbuf.toml`: the RTL of commit 03bdd09 (after the review item
  R17) through synthesis, floorplan, scan, placement, clock tree, routing, hold-buffer recovery and
  the close stage;
* the ECO build, `signoff/aosta_pbuf_eco.toml`: the kit update (`eco/kit_update.py`) applied to a
  copy of the installed ASAP7 kit, and the ECO stages on the frozen database under it.

`make signoff` from a fresh clone of 4b1a0e2 with an empty build folder (run r27, 144 minutes)
rebuilt both, and release 1.0 from its commit for the comparison, and ended:

```
SIGNOFF PASS aosta_pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS aosta_pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
make signoff: failed: views
```

The views were written, but their read-back (`make views-check`) stopped on the SDC view: the
read-back script took over the stages' rewrite of the output budgets, which does not parse the
form that the SDC view writes. ef16a1d turns the rewrite off in the read-back scripts, as in the
script that writes the views, and changes nothing that the layout or sign-off reads. `make
views-check` for both builds then passed on r27's build, and on a fresh build of ef16a1d whose
layouts equal r27's (r28). `make signoff` has not been run end to end on ef16a1d.

The project's own checks passed on both final netlists (scan shift of all eight chains,
four-state reset, SLVT share), and so did the ECO's own targets (no banned instance, no macro, pin
or supply shape moved), the kit update's test, the macro-lead report's self-test and the
comparison with release 1.0 (same outline, macros, fixed cells, 1,161 pins and supply shapes, LEF
equal). [signoff/pending](signoff/pending) is empty.

| target | specification | 1.0 frozen (r21) | 1.0 ECO (r21) | 1.1 frozen (r27) | 1.1 ECO (r27) |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 952 ps, slack at least 0 | +13.4 ps | +9.5 ps | +37.4 ps | +30.3 ps |
| hold at FF, both modes | slack at least 0 | +10.8 ps | +12.7 ps | +5.3 ps | +7.5 ps |
| port registers from the mean clock arrival | 5% of the period (47.6 ps) | 25.7 ps at SS | 39.9 ps at SS | 24.3 ps at SS | 31.5 ps at SS |
| throughput per egress port, uniform load | at least 99% | 99.58% | 99.58% (same RTL) | 99.58% | 99.58% (same RTL) |
| empty-queue latency, no contention | at most 13 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| SLVT share | at most 32% of instances | 4.5% | 4.4% | 4.2% | 4.3% |
| utilization | 47% at the start | 47.4% (49.6% after routing) | 50.9% after the ECO | 49.0% after routing | 50.2% after the ECO |
| outline | 57,290 to 57,295 um2, aspect 1.49 to 1.51 | 292.68 x 195.75 um, 57,292 um2, 1.495 | the same | the same | the same |
| static IR drop | 2.5% per rail | VDD 1.89%, VSS 1.57% | VDD 1.89%, VSS 1.57% | VDD 1.89%, VSS 1.57% | VDD 1.89%, VSS 1.57% |
| DRC | no class beyond a stock block's | pass (120 of 600 windows, as sign-off samples) | pass (120 of 600 windows) | pass | pass |
| LVS, routing, equivalence, crossings, gate simulation | clean | pass | pass | pass | pass |
| banned cells after the kit update | none | 37,941 instances | 0 | 35,428 instances | 0 |
| macros, pins, power straps | not moved by the ECO; 1.1 keeps 1.0's | | none moved (frozen check and own diff) | equal to 1.0's, LEF equal | none moved (frozen check and own diff) |
| mutants | 85% of all and 70% of control mutants | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| cells | about 50,000 | 53,460 synthesized, 67,214 placed | 67,820 placed | 53,460 synthesized, 62,987 placed | 62,994 placed |
| hold buffers | release 1.1: at most 4,000 frozen, fewer than 1.0's in the ECO | 6,568 | 7,174 | 2,109 | 2,116 |
| cell area | release 1.1: below 1.0's | 10,025 um2 | 10,772 um2 | 9,683 um2 | 10,345 um2 |
| power on the workload | release 1.1: below 1.0's | 132.3 mW, estimate | 134.2 mW, estimate | 131.6 mW, estimate | 133.3 mW, estimate |

Figures of 1.0 come from run r21 ([runs/r21_clean_signoff.rst](runs/r21_clean_signoff.rst)), the
clean-checkout `make signoff` of be8e98f. Figures of 1.1 come from run r27
([runs/r27_release_1_1.rst](runs/r27_release_1_1.rst)), the clean-checkout `make signoff` of
4b1a0e2, and those that sign-off records are in [runs/signoff.csv](runs/signoff.csv). The hold
buffers are counted by `make path-classes path-classes-eco` (`flow/hold_buffers.tcl`). Figures
that rest on the typical-only SRAM views are estimates. The throughput and latency come from the
RTL bench, which both configurations run.

Checks that sign-off found not applicable:

* `frozen` (frozen build): nothing precedes the frozen build. The ECO's configuration holds the
  frozen table, which passed.
* `antenna`: the ASAP7 kit states no antenna rules. The flow's own antenna check found none.
* `rebuilt`: no view is committed, so no committed view is compared with a rebuilt one.
* `levels`: the block is one flat level; its macros are the kit's SRAMs and register files.
* `faults`: the project lists no faults of its own for sign-off to plant. The bench's strength is
  judged by the mutants check.
* `record` (in r21 and r27 only): those runs wrote their figures to `runs/signoff.csv` with
  `--record` instead of comparing them. The release runs compared them.

The frozen RTL's planned size is 53,460 cells at `RESEQ_DEPTH` 5, 7% above the requirement's
estimate of about 50,000. The review fixes R13 to R20 added them, and the design is neither padded
nor cut ([doc/plan.rst](doc/plan.rst)).

Open:

* The flow reads the port budgets as sign-off does, but not to within 2 ps everywhere (r26, r27).
  In r27 the frozen build's worst ports agree within 3.7 ps (egress outputs -1.4 ps in setup and
  +1.8 ps in hold, ingress inputs +1.7 and +3.7 ps, flow minus sign-off) and the ECO's within
  8.5 ps (egress setup -8.5 ps). The rest is the reconvergence credit of the reference register
  that each tool picks (sign-off picks one at each corner on its own wires) and the extraction of
  the queue ports' nets and the leaf buffers behind the ingress clock gates. The flow's margins
  cover it.
* `make signoff` has not run end to end on the release commit ef16a1d: r27 ran it on 4b1a0e2,
  whose views read-back failed on the check script (above). A fresh clone of ef16a1d with an empty
  build folder rebuilt both layouts byte for byte as in r27 (DEF, database, netlist, scan order;
  GDS equal but for the date fields) and passed `make views-check` for both builds in 27 minutes
  (r28); its sign-offs were not run again.
* The ECO keeps +30.3 ps of setup at SS against +37.4 ps in the frozen build.
* The stages' rewrite of the output budgets (`flow/setup.tcl`) reads the delay that follows
  `-max` or `-min`, as `constraints/` writes it. An output delay with a reference register in
  another order stops the stage with an error rather than being read wrongly.
* The tables' clock pins lead their input registers by 58 to 70 ps at SS against an aim of 5 ps,
  and the odd table of egress port 1 lags by 25.5 ps (r27). Their inputs keep over 100 ps of hold
  at SS and 22 ps at FF without buffers, and the slices reach 78 to 94 ps against their 85. The
  tree stage's branch choice for the tables is not yet understood.
* The bench reaches the Murphi models' cases through the ports only. Case 6 (every read-ahead
  entry held at once) cannot be forced or seen there, in case 4 only 1 of 80 cells meets a
  conflict, and `egress_stall`'s check that its pool rounds read cells ahead has not been seen to
  fail.
* The hold buffers that remain (2,109 in the frozen build) nearly all pad the ingress inputs, three
  to five each. Their minimum input delay of 0 ps counts from the reference register's early clock
  arrival, while the input registers capture on their late arrival behind the ingress clock gates,
  so a path of a few tens of picoseconds has to be built at every input.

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
views-check` reads them back. `make signoff` also writes the path-class, hold-buffer, scan-link
and macro-lead reports of both builds and compares the abstract with release 1.0's, which `make
reference` builds from its commit in `build/reference` (`make release-compare`). Other targets:
`make synth`, `make place`, `make cts`, `make route`, `make final` (through the close stage,
whose database is signed off), `make kit`, `make eco`, `make path-classes`, `make macro-lead`,
`make flow-vs-signoff` and `make port-budgets` (the flow's endpoint slacks against the last
sign-off run), `make reroute-shift`, `make model` (outside CI), `make lint`.

Each stage depends on content stamps of what it reads (script, settings, constraints, input
database), kept in `build/stamps/`, so a fresh checkout with its build folder kept redoes nothing,
and a changed script redoes its own stage and those whose inputs then change.

The project needs the machine's EDA tools (synthesis, place and route, simulation and
equivalence as named in `tools/`), OpenROAD, Verilator, Yosys, Python 3, Tcl with tcllib, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result and is never committed.
