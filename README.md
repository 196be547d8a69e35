# Aosta-PBUF

Aosta-PBUF is the shared cell buffer of the switch fabric chip. Two ingress ports from the
distribution crossbar write 256-bit cells into six single-port SRAM slices, and two egress
ports, each feeding a 200 Gb/s link, read them back in per-queue order at one cell per cycle.
The block is built flat in ASAP7 at 1.05 GHz (952 ps), with APB control, full scan and clock
gating. The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst).

![Routed layout: six slices in one row, tables in the south-east](doc/layout.png)

The picture shows the routed frozen design of release 1.2 (r30, 292.7 x 195.8 um) with its
placement density, drawn by `scripts/layout_picture.sh` from the close stage's DEF. Release 1.3
changes the wiring of 30 nets on M2 to M4 and is not drawn apart.
Ingress enters on the west edge above the slices, and egress leaves on the east edge below them.
The units are shown in colour in the floorplan section of the plan.

## Status

Release 1.3 adds the counter hold, bit 4 of `CTRL` ([doc/interface.rst](doc/interface.rst),
"Counter hold"), as a metal-only change of 1.2's ECO layout through 18 spare cells, with its own
sign-off configuration `signoff/aosta_pbuf_metal.toml` at the same limits
([doc/plan.rst](doc/plan.rst), "Metal-only change of release 1.3"). The frozen design's RTL, bench
and scripts stay 1.2's; the RTL, reference-model and bench changes are patches in `eco/` that make
applies to a copy. `make metal` checks 1.2's DEFs and netlists against the SHA-256 list of a
5e74dc8 build, patches the ECO database, and `make signoff` also signs off the patched layout.
Release 1.3 is commit 92d098d, whose `runs/signoff.csv` holds the figures of run r33
([runs/r33_release_1_3.rst](runs/r33_release_1_3.rst)), `make signoff RECORD=--record` from a
fresh clone of 4debf79. Its release run is r34
([runs/r34_release_1_3_run.rst](runs/r34_release_1_3_run.rst)): `make signoff THREADS=8
RECORD=--release` from a fresh clone of 92d098d with an empty build folder and HOME (106 minutes)
rebuilt 1.2's frozen and ECO builds, release 1.1 for the comparison, and the patch, and ended with
no failed step:

```
SIGNOFF PASS aosta_pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS aosta_pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS aosta_pbuf_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
make signoff: all three sign-offs and all own checks passed
```

The patch reads setup +26.7 ps at SS against 1.2's +33.5 ps, hold +4.3 ps, power 133.91 mW and IR
drop 1.89%, with no cell added, removed, resized or moved, every layer up to M1 equal to the ECO
build's, and the LEF equal. Every recorded figure of the three sign-offs passed `record`, and
r34's DEFs, netlists, reports and views other than the GDS are byte for byte r33's. The
development runs of the patch are r32 ([runs/r32_metal_patch.rst](runs/r32_metal_patch.rst)).

Release 1.2 is commit 5e74dc8, whose `runs/signoff.csv` holds the figures of run r30
([runs/r30_release_1_2.rst](runs/r30_release_1_2.rst)); its release run is r31
([runs/r31_release_1_2_run.rst](runs/r31_release_1_2_run.rst)). Release 1.1 is commit ef16a1d
([runs/r28_release_1_1.rst](runs/r28_release_1_1.rst)) and release 1.0 commit bd47ae7
([runs/r22_release.rst](runs/r22_release.rst)). 1.2 changes no limit, RTL or bench file, and keeps
1.1's outline, pins and pin order, macros, supply shapes, fixed cells other than the spares and LEF
view, so it replaces 1.1 in place. It adds 70 groups of spare cells to the base layers (1,190
cells, 160 um2, 1.6% of the cell area) for later metal-only changes, chooses the macro clock
branches on measured delays, and may lead the ingress input clocks (runs r29 and r30).

Three builds are signed off at the specification's limits by the machine's `signoff` command,
which is the project's sign-off:

* the frozen build, `signoff/aosta_pbuf.toml`: the RTL of commit 03bdd09 (after the review item
  R17) through synthesis, floorplan, scan, placement, spare cells, clock tree, routing, hold-buffer
  recovery and the close stage;
* the ECO build, `signoff/aosta_pbuf_eco.toml`: the kit update (`eco/kit_update.py`) applied to a
  copy of the installed ASAP7 kit, and the ECO stages on the frozen database under it;
* the patched layout of release 1.3, `signoff/aosta_pbuf_metal.toml`: the ECO build with the
  metal-only counter hold, judged under the updated kit.

For release 1.2, `make signoff RECORD=--record` from a fresh clone of 19d50b0 (run r30) wrote its
figures, and 5e74dc8 commits them. `make signoff THREADS=8 RECORD=--release` from a fresh clone
of 5e74dc8 with an empty build folder and HOME (run r31, 160 minutes) then rebuilt both builds,
and release 1.1 from its commit for the comparison, and ended with no failed step:

```
SIGNOFF PASS aosta_pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS aosta_pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
make signoff: both sign-offs and all own checks passed
```

Both sign-offs applied the release bars and compared every figure with `runs/signoff.csv`
(`record`, 22 of 22 each). The own checks on both final netlists (scan shift of all eight chains,
four-state reset, SLVT share), the kit test and the ECO's own targets with their self-tests, the
reports with their self-tests, the views of both builds with their read-back, and the comparison
with release 1.1 (die, 10 macros, 6,747 other fixed cells, 1,161 pins and 121,855 supply shapes
the same, 1,190 spares as listed, LEF equal) with its self-test all passed. r31's DEFs, netlists,
62 reports and views other than the GDS are byte for byte r30's; its GDS files differ from r30's
only in the dates of the library and structure headers.

| target | specification | 1.2 frozen (5e74dc8, r30) | 1.2 ECO (5e74dc8, r30) | 1.3 patched ECO (92d098d, r33) |
| --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 952 ps, slack at least 0; 1.2 at least 1.0's +13.4 / +9.5 ps | +58.5 ps | +33.5 ps | +26.7 ps |
| hold at FF, both modes | slack at least 0 | +4.9 ps | +4.3 ps | +4.3 ps |
| port registers from the mean clock arrival | 5% of the period (47.6 ps) | 26.3 ps at SS | 33.7 ps at SS | 33.6 ps at SS |
| throughput per egress port, uniform load | at least 99% | 99.58% | 99.58% (same RTL) | 99.58% (patched RTL) |
| empty-queue latency, no contention | at most 13 cycles | 11 cycles | 11 cycles | 11 cycles (patched RTL) |
| SLVT share | at most 32% of instances | 6.0% | 5.7% | 5.7% |
| utilization | 47% at the start | 49.8% after routing | 51.0% after the ECO | 51.0%, no cell changed |
| outline | 57,290 to 57,295 um2, aspect 1.49 to 1.51 | 292.68 x 195.75 um, 57,292 um2, 1.495 | the same | the same |
| static IR drop | 2.5% per rail | VDD 1.89%, VSS 1.57% | VDD 1.89%, VSS 1.57% | VDD 1.89%, VSS 1.57% |
| DRC, LVS, routing, equivalence, crossings, gate simulation | clean | pass | pass | pass |
| banned cells after the kit update | none | 35,493 instances | 0 | 0 |
| macros, pins, power straps | 1.2 keeps 1.1's; not moved by the ECO | equal to 1.1's, spares as listed, LEF equal (r31) | none moved (frozen check and own diff) | none moved, layers up to M1 equal, LEF equal |
| mutants | 85% of all and 70% of control mutants | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 |
| cells | about 50,000 | 53,460 synthesized, 64,642 placed | 64,716 placed | 54,190 synthesized (patched RTL), 64,716 placed |
| hold buffers | 1.2: no more than 1.1's (2,109 / 2,116) | 1,943 | 2,017 | 2,017 (the ECO build's) |
| cell area | 1.2: without the spares at most 1.1's plus 1% (9,780 / 10,448 um2) | 9,923 um2, 9,763 without the spares | 10,584 um2, 10,424 without the spares | 10,584 um2 (the ECO build's) |
| power on the workload | 1.2: at most 1.1's plus the spares' 0.26 mW (131.87 / 133.53 mW) | 132.3 mW, estimate: missed, listed open | 133.9 mW, estimate: missed, listed open | 133.9 mW, estimate: as 1.2 ECO |
| spare cells | 1% to 3% of the cell area; control units' registers within 30 um of a group | 1.61%, at most 14.3 um | 1.51%, at most 14.3 um | 18 of 1,190 in use |
| macro clock lead at SS (`make macro-lead`) | within 10 ps of the aim (85 ps slices, 5 ps tables) | tables 9.3 to 12.6 ps, slices 80.6 to 86.7 ps | tables 12.7 to 15.0 ps, slices 90.2 to 96.5 ps | not run; no clock net changed |

Figures of 1.3 come from run r33 and those of 1.2 from run r30, which r31 repeated; 1.1's are in
run r27 ([runs/r27_release_1_1.rst](runs/r27_release_1_1.rst)) and r30's comparison, and release 1.0's in
[runs/r21_clean_signoff.rst](runs/r21_clean_signoff.rst). Those that sign-off records are in
[runs/signoff.csv](runs/signoff.csv). The hold buffers are counted by `make path-classes
path-classes-eco` (`flow/hold_buffers.tcl`), the spares by `make spare-report spare-report-eco`
and the macro lead by `make macro-lead` and `make macro-lead-eco`. Figures that rest on the
typical-only SRAM views are estimates. The throughput and latency come from the RTL bench, which
the frozen and ECO configurations run; the metal configuration runs the patched copy's bench.

Checks that sign-off found not applicable:

* `frozen` (frozen build): nothing precedes the frozen build. The ECO's configuration holds the
  frozen table, which passed.
* `antenna`: the ASAP7 kit states no antenna rules. The flow's own antenna check found none.
* `rebuilt`: no view is committed, so no committed view is compared with a rebuilt one.
* `levels`: the block is one flat level; its macros are the kit's SRAMs and register files.
* `faults`: the project lists no faults of its own for sign-off to plant. The bench's strength is
  judged by the mutants check.
* `record` (in r30 and r33): those runs wrote their figures to `runs/signoff.csv` with `--record`
  instead of comparing them. The release runs r31 and r34 compared them, and they passed.
* `lock` (in r33 only): that clone had no lock folder beside it to compare with.

The frozen RTL's planned size is 53,460 cells at `RESEQ_DEPTH` 5, 7% above the requirement's
estimate of about 50,000. The review fixes R13 to R20 added them, and the design is neither padded
nor cut ([doc/plan.rst](doc/plan.rst)).

Open ([signoff/pending](signoff/pending) lists the first):

* Power on the workload misses 1.2's target: 132.29 mW frozen and 133.91 mW after the ECO against
  131.87 and 133.53 mW (1.1's figures plus the spares' own 0.26 mW). The spares take sites among
  the control units, and the logic round them runs 3.0% more wire and 0.45 mW more combinational
  power. Giving the setup slack above the flow's margins to power gave back 0.30 mW for 33.6 ps of
  setup and still missed (r29).
* The ECO build's slices lead their input registers by 90.2 to 96.5 ps at SS against 85 ps: the
  ECO's faster clock gates and resized buffers move the branches, which the ECO does not choose
  again. The frozen build, which `make macro-lead` reports, keeps every macro within 7.6 ps.
* The ingress inputs still need 1,820 hold buffers (3 to 5 each). The hold check itself asks for
  them: the data leaves at the reference register's early clock and the input register captures
  at its own late clock, with uncertainty, library hold and the flow's margin on top. The tree
  stage leads the ingress gates only where a buffer gives 10 ps at SS, which 1.2's tree does not
  (5.4 ps, r29).
* `make metal-timing` is the scripted timing step of a metal-only patch (design review S15). The
  trial patch on the close database (`make spare-patch-trial`, r29) keeps its own procedure.
* `make spare-report` was not run on the patched database; the views' spare list marks the 18
  spares in use, and `make metal-compare` finds the 1,190 spares as listed.
* In r33 and r34 the wiring of two of the 30 changed nets (`event_counted_n_1`, `event_counted_n_5`) lay
  outside the 120 windows that the DRC checked.
* 1.3's power is 1.2's ECO build's (133.91 mW), so 1.2's power miss above stands in 1.3 too.
* 1.3's block setup at SS falls 6.8 ps below 1.2's ECO (+26.7 against +33.5 ps): the hold reaches
  the `OUT*_CELLS` gates of group 2 over 20 um from group 15, ahead of the counter's ripple
  incrementer (r32).
* 1.3's bench cannot see a hold that acts one edge late at both ends, because the specification
  places a write's edge anywhere in its transfer. It knows the `AHEAD` counters only while egress
  1 is empty or the counters are held (a margin of 16 edges), and it does not cover a hold write
  cut off by an APB reset, a counter as the first access after a core reset, or seeds other than 1.
* 82 / 99 hold buffers pad register-to-register paths, against 3 / 8 in 1.1; 78 of the frozen
  build's sit between the read crossbar's capture registers and the resequencers' entry registers,
  which two tree levels below their clock gates are clocked up to about 50 ps later at FF (one path
  read by hand, r31's record). Why 1.2's tree leaves more of them than 1.1's was not analysed.
* The SLVT share rose from 4.2% to 6.0% (limit 32%); its cause was not analysed.
* The flow reads the port budgets as sign-off does, but not to within 2 ps everywhere (r26, r27).
* The stages' rewrite of the output budgets (`flow/setup.tcl`) reads the delay that follows
  `-max` or `-min`, as `constraints/` writes it. An output delay with a reference register in
  another order stops the stage with an error rather than being read wrongly.
* The bench reaches the Murphi models' cases through the ports only. Case 6 (every read-ahead
  entry held at once) cannot be forced or seen there, in case 4 only 1 of 80 cells meets a
  conflict, and `egress_stall`'s check that its pool rounds read cells ahead has not been seen to
  fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `aosta_pbuf` |
| `tb/` | self-checking testbench, reference model, macro simulation models |
| `model/` | Murphi models of the egress ordering protocol (`make model`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages: setup, floorplan, pins, power grid, scan, placement, clock tree, routing, final repair, close, the ECO's two stages, hand-off views |
| `eco/` | the kit update script and its make rules; release 1.3's RTL, model and bench patches, its spare patch and the SHA-256 list of 1.2's databases |
| `tools/` | the tool layer: synthesis script, tool commands, equivalence job; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configurations of the frozen build and the ECO, the specification's locked limits, open items |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Building and testing

The test command is `make ci` (CI runs `.ci/run`, which calls it step by step). It runs the
bench and the mutation and coverage checks, the bench of release 1.3's patched copy (`make
metal-bench`), synthesis, placement, early sign-off on the placed
design, the project's checks of the placed design and their self-tests, equivalence of the
placed netlist with the RTL, the scan shift, four-state reset and SLVT checks, and the depth
test. `make signoff` builds every result from the RTL to the merged GDS of the frozen build, the
kit update and the ECO on it, and runs the project's own checks and the whole sign-off of each
(`RECORD=--record` writes the figures to `runs/signoff.csv`). `make views` and `make views-eco`
write the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of each build, and `make
views-check` reads them back. `make signoff` also writes the path-class, hold-buffer, scan-link,
macro-lead and spare reports of both builds and the ingress clock report, and compares the
abstract with release 1.1's, which `make reference` builds from its commit in `build/reference`
(`make release-compare`). It then makes release 1.3's metal-only patch (`make metal`), times its
changed nets (`make metal-timing`), compares its layers up to M1 with the ECO build's GDS (`make
metal-xor`), runs the own checks and the banned-cell check on its netlist (`make metal-checks
metal-banned`), signs it off with `signoff/aosta_pbuf_metal.toml`, writes and reads back its views
(`make views-metal`) and compares its abstract with the ECO build's (`make metal-compare`). Other targets:
`make synth`, `make place`, `make cts`, `make route`, `make final` (through the close stage,
whose database is signed off), `make kit`, `make eco`, `make path-classes`, `make macro-lead`,
`make flow-vs-signoff` and `make port-budgets` (the flow's endpoint slacks against the last
sign-off run), `make reroute-shift`, `make spare-report`, `make ingress-clock`, `make
spare-patch-trial` and `make spare-patch-signoff` (a trial metal-only change on the close
database), `make model` (outside CI), `make lint`.

Each stage depends on content stamps of what it reads (script, settings, constraints, input
database), kept in `build/stamps/`, so a fresh checkout with its build folder kept redoes nothing,
and a changed script redoes its own stage and those whose inputs then change.

The project needs the machine's EDA tools (synthesis, place and route, simulation and
equivalence as named in `tools/`), OpenROAD, Verilator, Yosys, Python 3, Tcl with tcllib, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `build/` holds every result and is never committed.
