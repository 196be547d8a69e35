r22: release 1.0
================

Release 1.0 is commit bd47ae7. It holds the RTL, scripts and configurations of
r21 (be8e98f) and the figures that r21 recorded in ``runs/signoff.csv``; the commits between them
change the build's dependencies, documents and records only. The release runs read r21's build
folder from a fresh clone of bd47ae7, both at once with four jobs each:

::

  $ signoff run signoff/aosta_pbuf.toml -j 4 --release          (48 minutes)
  PASS  goals        6 of 6 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS aosta_pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  $ signoff run signoff/aosta_pbuf_eco.toml -j 4 --release      (48 minutes)
  PASS  frozen       5 of 5 items passed
  PASS  goals        6 of 6 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS aosta_pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared every figure with ``runs/signoff.csv`` and found all within its tolerance,
so both builds repeat r21. The checks that were not applicable are those of r21 but ``record``,
for the reasons given there. ``signoff/pending`` is empty, so nothing is open for the release.

``.ci/run`` on a clean clone of 32e0f39 with an empty ``HOME`` gave "ci: 10 passed, 0 failed" in
940 s.

The hand-off views of both builds (``make views views-eco``, then ``make views-check`` for each)
were written from r21's databases and read back:

::

  macro LEF aosta_pbuf: 292.68 x 195.75 um, class BLOCK, 1159 signal pins (shapes by layer: M4 601 M5 62 M6 455 M7 41), supply pins VDD (POWER), VSS (GROUND)
  macro Liberty aosta_pbuf_slow/aosta_pbuf: 1159 of 1159 LEF signal pins found
  macro arcs at u_block: {Reg Clk to Q} 1136, setup 585, hold 574, period 2, width 2
  spef slow build/views/close/aosta_pbuf_slow.spef: 69644 nets, 75 drivers without parasitics, 75 of them without load, 0 with load, 0 partly annotated
  timing slow with aosta_pbuf_func.sdc: worst setup slack 14.8 ps, worst hold slack 28.5 ps
  timing fast with aosta_pbuf_func.sdc: worst setup slack 159.1 ps, worst hold slack 10.8 ps
  spef slow build/views/eco/aosta_pbuf_slow.spef: 70250 nets, 75 drivers without parasitics, 75 of them without load, 0 with load, 0 partly annotated
  timing slow with aosta_pbuf_func.sdc: worst setup slack 4.3 ps, worst hold slack 32.7 ps      (ECO)
  timing fast with aosta_pbuf_func.sdc: worst setup slack 148.6 ps, worst hold slack 12.8 ps    (ECO)

The 75 drivers without parasitics drive no load (unused register file read bits, carry outputs
and four unloaded inverters). A small top that places the block as a macro reads a hold slack of
-131 ps (frozen) and -148 ps (ECO) on ``in0_valid`` because its own clock has no tree: the chip
must deliver ``clk`` early by the insertion delay that the Liberty view gives. The read-back
prints these slacks and does not judge them. Its self-test (``make views-check-selftest`` on the
frozen build's views) failed, as it must, on a SPEF with one net left out, on a missing fast SPEF,
on a LEF and a Liberty without ``in0_valid``, on an SDC that sources a script and on one without
an output delay.
