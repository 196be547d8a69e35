r31: release 1.2, the release run
=================================

Release 1.2 is commit 5e74dc8. Its ``runs/signoff.csv`` holds the figures that r30 recorded on
19d50b0; the commits between them change the release comparison (orientation names), documents,
the layout picture, the open-items list and the csv, and nothing that a layout stage or sign-off
reads.

The run
-------

A fresh clone of 5e74dc8 with an empty ``build/`` folder (a new folder under ``/var/cache``), an
empty ``HOME`` and ``THREADS=8`` ran ``make signoff RECORD=--release``. It built synthesis, every
layout stage with the spare cells, the DEF and merged GDS, the kit update and the two ECO stages,
ran the own checks on ``close.v`` and ``eco.v``, both sign-offs with the release bars and the
record compared, the kit test and the ECO's own targets with their self-tests, the path-class,
hold-buffer, scan-link, macro-lead, spare and ingress clock reports with their self-tests, wrote
and read back the hand-off views of both builds with the spare list, built release 1.1 from
ef16a1d in ``build/reference`` and compared its abstract with this build's, with the comparison's
self-test. It took 160 minutes and ended:

::

  SIGNOFF PASS aosta_pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aosta_pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff: both sign-offs and all own checks passed

No step failed. Excerpts of the log:

::

  PASS  record       22 of 22 items passed, 0 s            (frozen build)
  PASS  frozen       5 of 5 items passed, 582 s            (ECO)
  PASS  record       22 of 22 items passed, 0 s            (ECO)
  scan shift of build/flow/close.v passed in 9 s            (and eco.v, 12 s; eight chains each)
  no banned instance                                        (eco.v, 164 cells banned)
  nothing fixed moved between build/flow/close.def and build/flow/eco.def
  PASS the block's LEF and Liberty read as a macro          (close and ECO views)
  PASS the netlist, SPEF and SDC read back, every driver with a load annotated   (both)
  macros: 10 same, 0 moved, 0 changed, 0 missing, 0 added
  fixed cells other than the spares: 6747 same, 0 moved, 0 changed, 0 missing, 0 added
  spares: 1190 as listed, 0 not
  pins: 1161 same, 0 moved, 0 changed, 0 missing, 0 added
  supply shapes: 121855 same, 0 missing, 0 added (VDD VSS on M1 M2 M3 M5 M6 M7 M8 M9)
  LEF of ef16a1d and of this build are equal
  release comparison rejects a spare off its listed place

``record`` compared every recorded figure with ``runs/signoff.csv`` and found all within its
tolerance in both builds. Beyond that, the run's ``close.def``, ``eco.def``, ``close.v`` and
``eco.v``, all 62 files of ``build/flow/reports`` and every view of both builds but the GDS are
byte for byte those of r30. The GDS files hold the same 12,115,735 and 12,896,175 records as r30's
and differ only in the dates of 294 and 248 library and structure headers.

Checks that were not applicable, with sign-off's reasons:

* ``frozen`` (frozen build only): the configuration freezes nothing. The ECO's configuration
  holds the frozen table, which passed (5 of 5).
* ``antenna``: the kit has no antenna rules.
* ``rebuilt``: no view is committed, so none is listed for rebuilding.
* ``levels``: no macro is a hardened block; the block is one flat level with the kit's SRAMs and
  register files.
* ``faults``: no fault is listed for sign-off to plant; the mutants check judges the bench.

``signoff/pending`` holds one row, ``release-1.2:power``, whose key names no sign-off check: the
project's own open item (below). The release bars accepted it. Before this run, a release
sign-off of the frozen build alone (``-j 4``, its own ``--out``) read r30's build folder from a
clone of 5e74dc8 and ended the same way, ``SIGNOFF PASS aosta_pbuf: 29 passed``, with
``record`` 22 of 22.

Sign-off's DRC ran its deck on 120 of the die's 600 windows in each build and left 96,176 and
103,969 markers of 15 rules that stock blocks break too unjudged (its notes).

Against release 1.1
-------------------

Figures of 1.2 are r30's, which this run repeated; 1.1's are r27's.

=============================  ==============  ==============  ==============  ==============
figure                         1.1 frozen      1.1 ECO         1.2 frozen      1.2 ECO
=============================  ==============  ==============  ==============  ==============
setup at SS, sign-off          +37.4 ps        +30.3 ps        +58.5 ps        +33.5 ps
hold at FF, sign-off           +5.3 ps         +7.5 ps         +4.9 ps         +4.3 ps
hold buffers                   2,109           2,116           1,943           2,017
cell area, um2                 9,683           10,345          9,923           10,584
cell area without spares, um2  9,683           10,345          9,763           10,424
power on the workload, mW      131.6           133.3           132.3           133.9
=============================  ==============  ==============  ==============  ==============

Hold buffers by class (``flow/hold_buffers.tcl``, ``make path-classes path-classes-eco``):

==================================  ==========  =======  ==========  =======
class                               1.1 frozen  1.1 ECO  1.2 frozen  1.2 ECO
==================================  ==========  =======  ==========  =======
func: ingress inputs                2,066       2,067    1,820       1,877
func: register to register          3           8        82          99
shift: scan links                   27          28       24          24
shift: scan inputs, other           13          13       17          17
total                               2,109       2,116    1,943       2,017
==================================  ==========  =======  ==========  =======

Of the 82 register-to-register buffers of the frozen build, 78 pad paths from the read crossbar's
capture registers into the resequencers' entry registers, 75 of them through buffers and inverters
only (the report's unit pairs). One such path, read by hand at FF on r30's close database, whose
DEF this run repeats (func SDC, extracted wires), runs from ``u_rdxbar.capture_data[339]`` (clock
at 163.0 ps, on the free tree) to ``g_egress[1].u_reseq.g_entry[0].data_held[83]`` (clock at 216.0
ps, two tree levels below the entry's clock gate). Its 53 ps of skew leaves the direct path
(clock-to-Q and one inverter, 64.5 ps) about 7 ps of hold slack, under the final and close stages'
hold margin of 8.5 ps; the buffer (17.8 ps) takes it to 25.1 ps. The tree balances the gated
resequencer entries against the free branches only coarsely; why 1.2's tree, with the spare
flip-flops on it, leaves more such pairs than 1.1's was not analysed further.

Clock tree
----------

The spare flip-flops add 134 sinks to ``clk`` and 6 to ``apb_pclk``. The close stage's clock
report, printed in this run for 1.2 and for the 1.1 build of ``build/reference``, gives the
registers' insertion delay (min, mean, max) and their spread:

=======================  =============================  =============================
clock, corner            1.1 (13,173 / 84 registers)    1.2 (13,307 / 90 registers)
=======================  =============================  =============================
clk, SS                  345.6 / 371.4 / 406.9, 61.4    320.3 / 348.9 / 383.0, 62.6
clk, TT                  237.4 / 258.9 / 286.9, 49.5    225.3 / 246.4 / 273.6, 48.4
clk, FF                  177.6 / 196.6 / 221.0, 43.3    165.4 / 189.1 / 212.0, 46.6
apb_pclk, SS             82.2 / 83.0 / 83.9, 1.7        83.3 / 84.1 / 84.9, 1.5
=======================  =============================  =============================

The spread of ``clk`` rose by 1.2 ps at SS and 3.3 ps at FF, and sign-off's port registers' offset
from the mean by 2.0 ps at SS (26.3 against 24.3 ps). These figures compare whole trees, which
also changed with the macro branches, so they do not isolate the spares' share. The spares'
flip-flops take 257.9 uW of clock power at TT (spare report).

Spares
------

``make spare-report`` and ``make spare-report-eco`` (reports equal to r30's):

==========================  ======================  ======================
figure                      1.2 frozen              1.2 ECO
==========================  ======================  ======================
groups, cells               70, 1,190               70, 1,190
area                        160.2 um2, 1.61%        160.2 um2, 1.51%
leakage at TT               0.15 uW                 0.15 uW
flip-flops' clock at TT     257.9 uW                257.9 uW
pins with an access point   3,780 of 3,780          3,780 of 3,780
tie nets routed             70 of 70                70 of 70
against the earlier list    insertion: 0 differ     close: 0 differ (both ECO stages)
control units' maximum      14.3 um                 14.3 um
data units' maximum         28.9 um (slices)        28.9 um (slices)
==========================  ======================  ======================

By type, in both builds: 140 each of NAND2x1, NOR2x1, INVx2 and SDFHx2, and 70 each of AOI21x1,
OAI21x1, AOI22x1, NAND3x1, NOR3x1, XOR2x1, BUFx4, TIELOx1 and TIEHIx1, all RVT. The distance per
unit (median, 95th percentile, maximum) is in r30's record and unchanged.

Targets of 1.2
--------------

* Every locked limit and goal passes in both builds, with the release bars (above).
* Own checks on both final netlists and the ECO's own targets pass; no spare is banned or moved.
* Spares 1.61% / 1.51% of the cell area, control units within 14.3 um.
* Setup +58.5 / +33.5 ps (at least 1.0's +13.4 / +9.5 ps); hold +4.9 / +4.3 ps. Neither build
  lands below 1.1's +37.4 / +30.3 ps, so no path needs naming for a loss of more than 5 ps.
* Hold buffers 1,943 / 2,017 (1.1: 2,109 / 2,116). Cell area without spares 9,763 / 10,424 um2
  (1.1 plus 1%: 9,780 / 10,448).
* Macro clock lead at SS, frozen build: tables 9.3 to 12.6 ps (aim 5), slices 80.6 to 86.7 ps
  (aim 85), all within 7.6 ps.
* Power on the workload 132.29 / 133.91 mW against 131.87 / 133.53 mW: missed by 0.42 / 0.38 mW,
  listed in ``signoff/pending`` (cause and the recovery trial in r29 and r30).
