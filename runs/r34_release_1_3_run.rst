r34: release 1.3, the release run
=================================

Release 1.3 is commit 92d098d. Its ``runs/signoff.csv`` holds the figures that r33 recorded on
4debf79; the commits between them change documents, run records and the csv, and nothing that a
build stage or sign-off reads.

The run
-------

A fresh clone of 92d098d with an empty ``build/`` folder (a link to a new folder under
``/var/cache``), an empty ``HOME`` and ``THREADS=8`` ran ``make signoff RECORD=--release``. It
made every step that r33 made (``runs/r33_release_1_3.rst``), with the release bars and the record
compared in all three sign-offs, and with the lock compared. It took 106 minutes and ended:

::

  SIGNOFF PASS aosta_pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aosta_pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS aosta_pbuf_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff: all three sign-offs and all own checks passed

No step failed. Excerpts of the log:

::

  PASS  lock         3 of 3 items passed, 0 s                 (frozen build; 2 of 2 in the others)
  PASS  record       22 of 22 items passed, 0 s               (each of the three)
  PASS  frozen       5 of 5 items passed, 238 s               (ECO)
  PASS  frozen       8 of 8 items passed, 223 s               (patched layout)
  nothing fixed moved between build/reference/build/flow/close.def and build/flow/close.def
  LEF of ef16a1d and of this build are equal
  metal ECO: 66229 nets held with 1668414 shapes, 2 of them cut back, 28 nets to route
  metal ECO DEF: only the patch's nets changed, on the allowed layers
  base check rejects a changed hash and an empty list
  worst setup through a changed net in func at SS: 17.5 ps
  worst hold through a changed net in func at FF: 33.0 ps
  base layers: 30 layers up to M1 are equal
  scan shift of build/flow/eco_metal.v passed in 5 s
  SLVT share 5.73 %, limit 32 %
  120 windows checked; 28 of 30 changed nets have wiring in them, 635 of 999 wire and via points
  nothing fixed moved between build/flow/eco.def and build/flow/eco_metal.def
  LEF of 1.2's ECO build and of the patched layout are equal

``record`` compared every recorded figure with ``runs/signoff.csv`` and found all within its
tolerance in the three sign-offs. Beyond that, the run's ``close.def``, ``close.v``, ``eco.def``,
``eco.v``, ``eco_metal.def`` and ``eco_metal.v``, all 65 files of ``build/flow/reports`` and the
45 view files other than the GDS and the logs are byte for byte those of r33. The three merged
GDS files hold the same records as r33's (12,115,735, 12,896,175 and 12,897,717) and differ only
in the dates of the library header and of 293, 247 and 247 structure headers. The four 1.2 files
also have the hashes of ``eco/release_1_2.sha256``, so 1.2's layout was rebuilt unchanged.

Checks that were not applicable, with sign-off's reasons:

* ``frozen`` (frozen build only): the configuration freezes nothing. The ECO's and the patched
  layout's configurations hold their frozen tables, which passed.
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no view is committed, so none is listed for rebuilding.
* ``levels``: no macro is a hardened block; the block is one flat level with the kit's SRAMs and
  register files.
* ``faults``: no fault is listed for sign-off to plant; the mutants check judges the bench.

``signoff/pending`` holds one row, ``release-1.2:power``, whose key names no sign-off check: the
project's own open item on 1.2's power. The release bars accepted it.

Sign-off's DRC ran its deck on 120 of the die's 600 windows in each build and left 96,176,
103,969 and 103,967 markers of 15 rules that stock blocks break too unjudged (its notes).
