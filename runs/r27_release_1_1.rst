r27: release 1.1, make signoff from a clean checkout
====================================================

The run
-------

A fresh clone of 4b1a0e2 with an empty ``build/`` folder (a new folder under ``/var/cache``), an
empty ``HOME`` and ``THREADS=8`` ran ``make signoff RECORD=--record``. It built synthesis, every
layout stage to the close stage with the recovery stage between final and close, the DEF and
merged GDS, the kit update and the two ECO stages, ran the own checks on ``close.v`` and
``eco.v``, both sign-offs, the kit test and the ECO's own targets with their self-tests, the
path-class, hold-buffer, scan-link and macro-lead reports of both builds, wrote and read back the
hand-off views of both builds, built release 1.0 from bd47ae7 in ``build/reference`` and compared
its abstract with this build's. It took 144 minutes and ended:

::

  SIGNOFF PASS aosta_pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aosta_pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: failed: views

Every step but one passed. The views were written, and their read-back (``make views-check``)
read the LEF and Liberty as a macro and then stopped on the SDC view::

  Error: aosta_pbuf_func.sdc, 1168 set_output_delay: no delay after -min in: 0.0000 -clock ...

The read-back scripts source ``flow/setup.tcl``, and so took over the stages' rewrite of the output
budgets (r26), which reads the delay after ``-max`` or ``-min`` as the constraints write it, not
in the order that the SDC view is written in. The script that writes the views already turned the
rewrite off; ef16a1d turns it off in the two read-back scripts too, and changes no file that the
layout, the reports or sign-off read. On r27's build, ``make views-check`` then passed for both
builds (below). ``make signoff`` has not been run end to end on ef16a1d.

Both sign-offs wrote their figures to ``runs/signoff.csv`` (``--record``), so ``record`` was not
applicable in them; the release runs (r28) compared them. The other checks that were not
applicable are those of r21, for the reasons given there: ``frozen`` (frozen build only; the
configuration freezes nothing), ``antenna`` (ASAP7 states no antenna rules), ``rebuilt`` (no view
is committed), ``levels`` (one flat level) and ``faults`` (no project fault is listed; the mutants
check judges the bench).

Against release 1.0
-------------------

=============================  ==============  ==============  ==============  ==============
figure                         1.0 frozen      1.0 ECO         1.1 frozen      1.1 ECO
=============================  ==============  ==============  ==============  ==============
setup at SS, sign-off          +13.4 ps        +9.5 ps         +37.4 ps        +30.3 ps
hold at FF, sign-off           +10.8 ps        +12.7 ps        +5.3 ps         +7.5 ps
hold buffers                   6,568           7,174           2,109           2,116
placed cells                   67,214          67,820          62,987          62,994
cell area, um2                 10,025          10,772          9,683           10,345
power on the workload, mW      132.3           134.2           131.6           133.3
port registers from the mean   25.7 ps         39.9 ps         24.3 ps         31.5 ps
=============================  ==============  ==============  ==============  ==============

1.0's figures are r21's. Power is sign-off's estimate at the typical corner on the workload run,
with the macros at their typical-only views; the macros take 103.9 mW of it in both releases.

Hold buffers by class (``flow/hold_buffers.tcl``):

==================================  ==========  =======  ==========  =======
class                               1.0 frozen  1.0 ECO  1.1 frozen  1.1 ECO
==================================  ==========  =======  ==========  =======
func: ingress inputs                2,621       2,742    2,066       2,067
func: slice and table inputs        1,911       1,938    0           0
shift: scan links                   1,122       1,174    27          28
func: register to register          894         1,297    3           8
shift: scan inputs, other           20          23       13          13
total                               6,568       7,174    2,109       2,116
==================================  ==========  =======  ==========  =======

The ingress inputs keep two thirds of the buffers that 1.0 gave them, and no other class keeps
more than 28. The slices' and tables' inputs need none, and the scan links 27 of 1,164.

Hold repair and recovery
------------------------

Hold is repaired on routed wires only, where a path misses its margin, in the final and close
stages. The recovery stage between them (``build/flow/reports/recover.rpt``) found 2,157 hold
buffers in 553 chains, took out 48 and gave 502 smaller cells, and left every slack above its
margin (setup at SS +29.5 ps, hold at FF +7.8 ps in the flow). The ingress inputs, whose worst
hold slack at FF was 8.7 ps before and 8.1 ps after:

==============  ======  =====          ==========  ======  =====
hold slack, ps  before  after          buffers     before  after
==============  ======  =====          ==========  ======  =====
5 to 10         2       6              0           7       7
10 to 15        27      392            1           4       5
15 to 20        293     113            2           1       2
20 to 25        193     14             3           104     117
25 to 30        8       0              4           257     269
30 to 35        2       1              5           153     126
35 to 40        1       0              inputs      526     526
==============  ======  =====          ==========  ======  =====

In 1.0 (r21) the 526 inputs carried 2,621 buffers, four to five each, and ``in1_data[210]`` had kept
42 ps of hold slack in r19. The recovery removed far fewer here than on r21's final database
(3,778), since hold is no longer padded on estimated wires.

Scan links
----------

Chains follow the clock tree (r25). In shift mode at FF (``close_scan_links.rpt``), 25 of the
1,164 links between clock leaves, 2 of the 12,079 within a leaf and 4 of the 16 port links are
padded, 40 buffers in all with the scan inputs' 13, against 738 padded links between leaves and
1,122 link buffers in r21. The ECO: 26, 2 and 4 links, 41 buffers. The scan shift of all eight
chains passed on ``close.v`` and ``eco.v``.

Macro clock lead
----------------

Lead of each macro's clock pin over its input registers' late arrival, in ps
(``flow/macro_lead.tcl``, one corner a session; the FF aim is the SS aim scaled by the mean
latencies):

==============  =====  =====  ============  =====  =====  ============
macro           SS     aim    hold at SS    FF     aim    hold at FF
==============  =====  =====  ============  =====  =====  ============
table 0 even    58.2   5.0    164.8         19.9   2.6    45.5
table 0 odd     69.8   5.0    200.7         27.5   2.6    68.6
table 1 even    66.0   5.0    184.3         29.2   2.6    58.3
table 1 odd     -25.5  5.0    107.4         -19.6  2.6    22.2
slice 0         79.1   85.0   124.0         43.2   45.0   32.5
slice 1         78.6   85.0   110.1         40.1   45.0   22.9
slice 2         78.1   85.0   124.0         40.0   45.0   30.4
slice 3         93.8   85.0   139.7         51.8   45.0   36.9
slice 4         84.9   85.0   155.9         52.1   45.0   53.4
slice 5         84.1   85.0   134.0         43.4   45.0   32.4
==============  =====  =====  ============  =====  =====  ============

No macro input needs a hold buffer (1.0: 1,911). The slices come within 9 ps of their aim (slice
3 leads by 8.8 ps too much). The tables do not: three lead by 58 to 70 ps and one lags by 25.5 ps
at SS, where r25's trial d had -8.0 to 13.5 ps. The tree stage's branch choice for them is not
understood yet. Their write side keeps setup (the class "tables and schedulers" is the flow's worst
at +29.5 ps, on a scheduler counter), and their inputs' hold stays above 100 ps at SS.

Setup by path class
-------------------

Flow, close stage, extracted wires (``close_path_classes.rpt``), ps:

============================  ========  =======
class                         setup SS  hold FF
============================  ========  =======
ingress inputs                62.4      8.9
ingress ready outputs         67.8      77.0
write crossbar to slices      361.0     22.9
slices through read crossbar  202.5     147.2
tables and schedulers         29.5      10.1
from the tables               75.0      168.9
resequencers                  34.8      9.0
egress outputs                105.0     47.9
egress ready inputs           34.8      9.2
whole design                  29.5      8.9
============================  ========  =======

The ingress inputs, which bound 1.0 at +13.4 ps, keep +62.4 ps in the flow and +60.7 ps at
sign-off: the recovered buffers and the setup margins moved the binding path to a scheduler's
counter. The register-to-register class keeps 3 hold buffers (8 in the ECO), against 894 and
1,297 in 1.0; r24 gives the unit pairs and why the ECO added 400 then.

Flow against sign-off
---------------------

``scripts/flow_vs_signoff.py`` on the close and ECO stages' endpoint slacks against this run's
sign-off timing, flow minus sign-off in ps, worst endpoint of each class:

==============  ==========  ============  ==========  ============
build           ingress SS  ingress FF    egress SS   egress FF
                setup       hold          setup       hold
==============  ==========  ============  ==========  ============
frozen          +1.7        +3.7          -1.4        +1.8
ECO             +3.6        -1.3          -8.5        +2.4
==============  ==========  ============  ==========  ============

Over all endpoints within the comparison window, the frozen build's hold at FF differed by -18.0 to
+11.3 ps (1st to 99th percentile -7.1 to +5.4) and its setup at SS by -30.8 to +12.3 ps (-23.9 to
+1.0). Four of the eight port figures are beyond 2 ps: r26 gives the causes.

Views and the abstract of 1.0
-----------------------------

``make views views-eco`` wrote both builds' views; after ef16a1d, ``make views-check`` read them
back on this build:

::

  macro LEF aosta_pbuf: 292.68 x 195.75 um, class BLOCK, 1159 signal pins (shapes by layer: M4 601 M5 62 M6 455 M7 41), supply pins VDD (POWER), VSS (GROUND)
  macro Liberty aosta_pbuf_slow/aosta_pbuf: 1159 of 1159 LEF signal pins found
  macro arcs at u_block: {Reg Clk to Q} 1136, setup 585, hold 574, period 2, width 2
  timing slow with aosta_pbuf_func.sdc: worst setup slack 30.1 ps, worst hold slack 20.0 ps
  timing fast with aosta_pbuf_func.sdc: worst setup slack 173.5 ps, worst hold slack 8.9 ps
  PASS the netlist, SPEF and SDC read back, every driver with a load annotated
  (ECO) timing slow with aosta_pbuf_func.sdc: worst setup slack 23.3 ps, worst hold slack 23.3 ps
  (ECO) timing fast with aosta_pbuf_func.sdc: worst setup slack 172.1 ps, worst hold slack 8.2 ps
  (ECO) PASS the netlist, SPEF and SDC read back, every driver with a load annotated

The clock insertion in the Liberty views at the fastest input slew is 255.4 to 385.6 ps at SS and
143.6 to 214.2 ps at FF in the frozen build, 260.8 to 405.9 and 146.7 to 222.5 ps in the ECO.

``make release-compare`` built release 1.0 from bd47ae7 in ``build/reference`` and compared:

::

  die: same, ( 0 0 ) ( 292680 195750 ) in 1000 units a micron
  macros: 10 same, 0 moved, 0 changed, 0 missing, 0 added
  fixed cells: 6747 same, 0 moved, 0 changed, 0 missing, 0 added
  pins: 1161 same, 0 moved, 0 changed, 0 missing, 0 added
  supply shapes: 121855 same, 0 missing, 0 added (VDD VSS on M1 M2 M3 M5 M6 M7 M8 M9)
  nothing fixed moved between build/reference/build/flow/close.def and build/flow/close.def
  LEF of release 1.0 and of this build are equal

CI
--

``.ci/run`` on a clean clone of 4b1a0e2 with an empty ``HOME`` gave "ci: 10 passed, 0 failed" in
1,361 s.
