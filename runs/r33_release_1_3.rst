r33: release 1.3, make signoff from a clean checkout
====================================================

The run
-------

A fresh clone of 4debf79 in a new folder under ``/var/cache``, with an empty ``build/`` folder,
an empty ``HOME`` and ``THREADS=8``, ran ``make signoff RECORD=--record``. It built synthesis,
every layout stage with the spare cells, the DEF and merged GDS, the kit update and the two ECO
stages, ran the own checks on ``close.v`` and ``eco.v``, the frozen and ECO sign-offs, the kit
test and the ECO's own targets with their self-tests, the path-class, hold-buffer, scan-link,
macro-lead, spare and ingress clock reports, wrote and read back the views of both builds, built
release 1.1 from ef16a1d in ``build/reference`` and compared its abstract with this build's. It
then checked the four 1.2 files against ``eco/release_1_2.sha256``, synthesized the patched copy,
made the metal-only patch on the ECO database, timed its changed nets, compared its layers up to
M1 with the ECO build's GDS, ran the own and banned-cell checks on ``eco_metal.v``, signed the
patched layout off with ``signoff/aosta_pbuf_metal.toml``, listed its nets' wiring in the DRC's
checked windows, wrote and read back its views and compared its abstract with the ECO build's. It
took 92 minutes (r30's steps without the metal ones took 159 on the machine of that run) and
ended:

::

  SIGNOFF PASS aosta_pbuf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aosta_pbuf_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aosta_pbuf_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  make signoff: all three sign-offs and all own checks passed

All three sign-offs wrote their figures to ``runs/signoff.csv`` (``--record``), so ``record`` was
not applicable in them. ``lock`` was not applicable because the clone had no lock folder beside
it to compare with ("there is no ../shared/lock, so nothing was compared"); the release run is
made from a checkout that has one. The other checks that were not applicable are those of r30,
for the reasons given there.

The rows of ``aosta_pbuf`` and ``aosta_pbuf_eco`` in ``runs/signoff.csv`` came out the same as
r30's, digit for digit. The run added the 20 rows of ``aosta_pbuf_metal``.

Base
----

``close.def``, ``close.v``, ``eco.def`` and ``eco.v`` of this build have the SHA-256 that
``eco/release_1_2.sha256`` lists (from 5e74dc8), so the patch was made on release 1.2's layout,
and ``make metal-base-selftest`` rejected a changed hash and an empty list.

The patched layout
------------------

The figures equal r32's run f, which made the patch as committed on another build folder.

=====================================  ==============================================
figure                                 r33, ``aosta_pbuf_metal``
=====================================  ==============================================
setup at SS, sign-off                  +26.7 ps (1.2 ECO: +33.5 ps)
hold at FF, sign-off                   +4.3 ps (1.2 ECO: +4.3 ps)
power on the workload, estimate        133.91 mW (1.2 ECO: 133.91 mW)
static IR drop                         VDD 1.89%, VSS 1.57%
cells added, removed, resized, moved   0, 0, 0, 0 (``frozen``, 8 of 8 items)
nets rerouted                          30
layers M8, V8, M9                      0 changes
cell area                              10,584 um2 (the same cells as 1.2's ECO build)
wire length                            801,243 um (1.2 ECO: 801,045 um)
synthesized cells of the patched RTL   54,190 (1.2: 53,460)
timed endpoints, excepted endpoints    58,719 and 11,368 (1.2 ECO: 58,715 and 11,356)
DRC                                    pass, 120 of 600 windows
mutants                                29 of 30 and 20 of 20
=====================================  ==============================================

The own steps of the patch:

::

  worst setup through a changed net in func at SS: 17.5 ps                 (make metal-timing)
  worst hold through a changed net in func at FF: 33.0 ps
  metal ECO DEF: only the patch's nets changed, on the allowed layers
  vias of the changed nets: V1 120  V2 169  V3 56
  base layers: 30 layers up to M1 are equal                                (make metal-xor)
  build/flow/eco_metal.v: 64726 instances of 205 cell types, 164 cells banned
  no banned instance                                                       (make metal-banned)
  scan shift of build/flow/eco_metal.v passed in 5 s                       (eight chains)
  RESET X PASS                                                             (RTL and eco_metal.v)
  build/flow/eco_metal.v: 64716 standard cells without taps and fill, RVT 53779, LVT 7226, SLVT 3711
  120 windows checked; 28 of 30 changed nets have wiring in them, 635 of 999 wire and via points
  nothing fixed moved between build/flow/eco.def and build/flow/eco_metal.def   (make metal-compare)
  LEF of 1.2's ECO build and of the patched layout are equal

The SLVT share of the patched netlist is 5.73%. The metal sign-off's mutant draw put none of its
mutants in the counter hold (its ``pbuf_regs`` mutants hit the ``SCRATCH`` select and write). The two changed nets without wiring in the checked
windows are ``event_counted_n_1`` and ``event_counted_n_5``; the DRC deck did not see their wires.

The views of the patched layout read back: the LEF and both Liberty views as a macro in a test
top, and the netlist, the three SPEF files and the SDC with every driver that has a load
annotated. Timing of the read-back with ``aosta_pbuf_func.sdc``: worst setup 15.2 ps at slow,
worst hold 6.3 ps at fast, by the flow's extraction and timer.
