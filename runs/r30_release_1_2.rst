r30: release 1.2, make signoff from a clean checkout
====================================================

The run
-------

A fresh clone of 19d50b0 with an empty ``build/`` folder (a new folder under ``/var/cache``), an
empty ``HOME`` and ``THREADS=8`` ran ``make signoff RECORD=--record``. It built synthesis, every
layout stage with the spare cells after global placement, the DEF and merged GDS, the kit update
and the two ECO stages, ran the own checks on ``close.v`` and ``eco.v``, both sign-offs, the kit
test and the ECO's own targets with their self-tests, the path-class, hold-buffer, scan-link,
macro-lead, spare and ingress clock reports, wrote and read back the hand-off views of both builds
with the spare list, built release 1.1 from ef16a1d in ``build/reference`` and compared its
abstract with this build's. It took 159 minutes and ended:

::

  SIGNOFF PASS aosta_pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aosta_pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: failed: release-compare

Both sign-offs wrote their figures to ``runs/signoff.csv`` (``--record``), so ``record`` was not
applicable in them. The other checks that were not applicable are those of r21 and r27, for the
reasons given there: ``frozen`` (frozen build only; the configuration freezes nothing),
``antenna`` (ASAP7 states no antenna rules), ``rebuilt`` (no view is committed), ``levels`` (one
flat level) and ``faults`` (no project fault is listed; the mutants check judges the bench).

An earlier start of this run on a77e6dc was stopped in its frozen sign-off, once r29's run e had
shown that the ingress lead buffer of that commit raised the hold buffers to 2,287. 19d50b0 takes
the buffer only where it gives 10 ps, and r30's layouts equal r29's run a in every figure compared
(setup, hold, port skew, cell area, placed cells, hold buffers and macro leads).

Against release 1.1
-------------------

=============================  ==============  ==============  ==============  ==============
figure                         1.1 frozen      1.1 ECO         1.2 frozen      1.2 ECO
=============================  ==============  ==============  ==============  ==============
setup at SS, sign-off          +37.4 ps        +30.3 ps        +58.5 ps        +33.5 ps
hold at FF, sign-off           +5.3 ps         +7.5 ps         +4.9 ps         +4.3 ps
hold buffers                   2,109           2,116           1,943           2,017
placed cells                   62,987          62,994          64,642          64,716
cell area, um2                 9,683           10,345          9,923           10,584
cell area without spares, um2  9,683           10,345          9,763           10,424
power on the workload, mW      131.6           133.3           132.3           133.9
port registers from the mean   24.3 ps         31.5 ps         26.3 ps         33.7 ps
SLVT share                     4.2%            4.3%            6.0%            5.7%
=============================  ==============  ==============  ==============  ==============

Power is sign-off's estimate at the typical corner on the workload run, with the macros at their
typical-only views; the macros take 103.9 mW of it. 1.2's target is 1.1's figure plus the spares'
own 0.26 mW (their leakage and their flip-flops' clock), 131.87 and 133.53 mW, and both builds
miss it, by 0.42 and 0.38 mW. The combinational power rose by 0.45 mW in the frozen build, with
3.0% more wire (788.7 against 765.6 mm) round the spares, and the clock and sequential power by
0.23 mW, about the spares' flip-flops. r29 (f) shows that giving the setup slack above the
flow's margins to power does not close it. The miss is listed in ``signoff/pending``.

Hold buffers by class (``flow/hold_buffers.tcl``):

==================================  ==========  =======  ==========  =======
class                               1.1 frozen  1.1 ECO  1.2 frozen  1.2 ECO
==================================  ==========  =======  ==========  =======
func: ingress inputs                2,066       2,067    1,820       1,877
func: register to register          3           8        82          99
shift: scan links                   27          28       24          24
shift: scan inputs, other           13          13       17          17
total                               2,109       2,116    1,943       2,017
==================================  ==========  =======  ==========  =======

The register-to-register buffers sit almost all on paths from the read crossbar's capture
registers (78 of 82 in the frozen build); why the tree with the spares pads these paths where
1.1's did not was not analysed. The ingress inputs keep three to five each (Open, README).

Spares
------

``make spare-report`` and ``make spare-report-eco``:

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
==========================  ======================  ======================

By type, in both builds: 140 each of NAND2x1, NOR2x1, INVx2 and SDFHx2, and 70 each of AOI21x1,
OAI21x1, AOI22x1, NAND3x1, NOR3x1, XOR2x1, BUFx4, TIELOx1 and TIEHIx1, all RVT.

Distance from a unit's registers to the nearest complete group, close stage (um):

=================  =========  ======  =====  =====
unit               registers  median  95th   max
=================  =========  ======  =====  =====
allocator          1,733      5.9     10.7   14.3
APB bridge         82         4.1     7.5    8.0
claim              123        6.2     10.8   12.0
registers          270        5.9     9.2    11.3
resequencers       5,886      5.8     9.6    12.6
schedulers         516        6.1     11.6   14.3
stamp              481        6.8     10.5   12.0
tables             390        5.6     8.5    11.2
ingress (data)     1,596      10.3    15.4   18.4
read crossbar      578        7.6     12.7   19.3
slices (data)      1,596      12.9    23.4   28.9
=================  =========  ======  =====  =====

The ECO's figures differ by 0.1 um at most, where a resized register's middle moved.

Macro clock lead
----------------

``make macro-lead`` at SS (aim 85 ps for the slices, 5 ps for the tables) and FF (the SS aim
scaled by the mean latencies, 46.1 and 2.7 ps):

=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
corner         t0e     t0o     t1e     t1o     s0      s1      s2      s3      s4      s5
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
SS             12.6    9.3     11.8    11.5    83.6    85.9    80.6    85.6    85.9    86.7
FF             5.1     -5.6    0.9     -14.5   43.4    45.8    45.1    43.7    45.0    44.2
ECO, SS        13.8    12.7    13.3    15.0    92.0    94.3    90.2    95.2    95.6    96.5
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Every macro of the frozen build lies within 7.6 ps of its aim at SS. The ECO does not choose the
branches again, and its slices lead by 5.2 to 11.5 ps more than their aim.

Ingress input clocks
--------------------

The tree stage's lead buffer for the ingress gates gave 5.4 ps at SS, below the 10 ps that it
takes, so the gates stayed on their tree nets (``build/flow/logs/cts.log``), and the ingress
inputs carry 1,820 hold buffers against 2,066 in 1.1, with the tree that the spares changed.
By ``make ingress-clock``, 4, 3, 6, 248, 265 and 0 inputs carry 0, 1, 2, 3, 4 and 5 buffers, where
1.1 had 7, 5, 2, 117, 269 and 126.

Other results
-------------

* Own checks on ``close.v`` and ``eco.v``: scan shift of all eight chains passed (chain 7 holds
  88 flip-flops, six of them spares), four-state reset passed, SLVT share 5.95% and 5.73%.
* ECO targets: the kit test (35 passed) and its self-test, no banned instance left (35,493
  replaced, 63 types), nothing fixed moved between the close and ECO DEFs, and each check's
  self-test.
* Reports: path classes and hold buffers of both builds, scan links, macro lead at SS and FF with
  its self-test, the spare reports of the close and both ECO stages with the self-test, and the
  ingress clock report.
* Views of both builds, the spare list among them, written and read back: PASS for each.
* The comparison with release 1.1 (built from ef16a1d in ``build/reference``) found the die, 10
  macros, 6,747 fixed cells other than the spares, 1,161 pins and 121,855 supply shapes the same,
  and failed all 1,190 spares on their orientation alone: the list gives the database's names
  (R0, MX) and the DEF its own (N, FS). 3af3cb4 maps them. Run by hand on r30's build, the
  comparison then found 1,190 spares as listed and the LEF views equal, and
  ``make release-compare-selftest`` rejected a spare moved by one site.

Not run here: the release bars, which the release run on the release commit applies. The record
check was not applicable, since this run wrote the figures.
