r28: release 1.1
================

Release 1.1 is commit ef16a1d. It holds the RTL, scripts and configurations of r27 (4b1a0e2),
the figures that r27 recorded in ``runs/signoff.csv`` (bf5b67e), and the views read-back fix
(ef16a1d), which no layout stage, report or sign-off check reads.

Release runs
------------

The release runs read r27's build folder from a fresh clone of ef16a1d, both at once with four
jobs each:

::

  $ signoff run signoff/aosta_pbuf.toml -j 4 --release          (83 minutes)
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS aosta_pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  $ signoff run signoff/aosta_pbuf_eco.toml -j 4 --release      (80 minutes)
  PASS  frozen       5 of 5 items passed, 470 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS aosta_pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared every figure with ``runs/signoff.csv`` and found all within its tolerance, so
both builds repeat r27. The checks that were not applicable are those of r27 but ``record``, for
the reasons given there. ``signoff/pending`` is empty, so nothing is open for the release.

Rebuild of the release commit
-----------------------------

r27's ``make signoff`` ran on 4b1a0e2 and failed only in the views read-back, which ef16a1d
mends. A fresh clone of ef16a1d with an empty ``build/`` folder and an empty ``HOME`` then ran

::

  $ make final eco THREADS=8 && make views views-eco views-check THREADS=8 && \
    make views-check VIEW_STAGE=eco VIEW_PLATFORM=build/eco/platform          (27 minutes)

Its ``close.def``, ``close.odb``, ``close.v``, ``eco.def``, ``eco.odb``, ``eco.v`` and
``scan_chains_tree.txt`` are byte for byte those of r27. Its two GDS files have the same size and
the same 11,884,487 records, and differ only in the dates of the library header and of 289
structure headers. Both read-backs passed:

::

  macro LEF aosta_pbuf: 292.68 x 195.75 um, class BLOCK, 1159 signal pins (shapes by layer: M4 601 M5 62 M6 455 M7 41), supply pins VDD (POWER), VSS (GROUND)
  PASS the block's LEF and Liberty read as a macro
  timing slow with aosta_pbuf_func.sdc: worst setup slack 30.1 ps, worst hold slack 20.0 ps
  timing fast with aosta_pbuf_func.sdc: worst setup slack 173.5 ps, worst hold slack 8.9 ps
  PASS the netlist, SPEF and SDC read back, every driver with a load annotated
  (ECO) PASS the block's LEF and Liberty read as a macro
  (ECO) timing slow with aosta_pbuf_func.sdc: worst setup slack 23.3 ps, worst hold slack 23.3 ps
  (ECO) timing fast with aosta_pbuf_func.sdc: worst setup slack 172.1 ps, worst hold slack 8.2 ps
  (ECO) PASS the netlist, SPEF and SDC read back, every driver with a load annotated

The sign-offs of this build were not run again, and ``make signoff`` as one command has not been
run on ef16a1d.
