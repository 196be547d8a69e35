r32: release 1.3's metal-only patch, the counter hold
=====================================================

Release 1.3 adds ``COUNT_HOLD``, bit 4 of ``CTRL``, through spare cells of 1.2's ECO layout
(doc/plan.rst, "Metal-only change of release 1.3"). These are its development runs, on one build
folder at eight threads. The base is the project's own ``make final eco`` of this checkout, whose
build inputs are 5e74dc8's (since that commit only run records and the README changed). A fresh
clone of 5e74dc8, built the same way in a folder of its own, gave the same SHA-256 for
``close.def``, ``close.v``, ``eco.def`` and ``eco.v``, which ``eco/release_1_2.sha256`` lists.

======  ========================================================================================
run     what it is
======  ========================================================================================
a       ``count_hold`` uninverted in one flip-flop of group 15, events of groups 15, 2 and 6, every
        changed net routed again whole
b       ``count_hold_n`` inverted, cloned into group 15 and twice into group 6
c       b with the tie nets cut back instead of routed again
d       c without group 6, the ``AHEAD`` events in group 15, new V1 vias inside their pins
e       d with faster gates on the ``AHEAD`` events, an OAI21 on the tie-high cell as one NOR
f       e with a NOR3 instead of the OAI21 (the patch as committed)
======  ========================================================================================

Timing
------

Each counter is a ripple incrementer whose path from its event register to the top bit kept about
100 ps of setup at SS on 1.2's ECO layout. ``make metal-timing`` in a:

================================================  ==========  =========================================
path at SS, func                                  slack (ps)  what it holds
================================================  ==========  =========================================
``spare_g015_flop_0`` to ``u_regs.count[159]``    -31.8       clock to QN 112.2, the hold inverter 61.7
                                                              (seven gates over 40 um), NOR 33.8,
                                                              inverter 30.4
``spare_g015_flop_0`` to ``u_regs.count[95]``     -26.7
``u_regs.event_q[4]`` to ``u_regs.count[159]``    +42.3       the event's own path with the NOR and
                                                              inverter, against +117.2 before
================================================  ==========  =========================================

Storing the bit inverted lets a flip-flop's QN drive the event gates directly, and clones put a
flip-flop beside each set of gates (b): +38.7 ps. In d a NAND3 with its inputs joined served as an
inverter, which loaded the AOI21 before it and gave +4.0 ps to ``count[191]``; an inverter took its
place in e. The group 2 gates take the hold on the NOR's A input, 1.8 ps faster than B. The
worst path through a changed net in f, by the flow's extraction and timer:

.. code-block:: text

   func   SS     setup     17.5     none  event_counted_2: spare_g015_flop_1/QN -> u_regs.count[95]$_DFF_P_/D
   func   SS     setup     20.5     none  event_counted_4: spare_g015_flop_0/QN -> u_regs.count[159]$_DFF_P_/D
   func   SS     setup     38.8     95.2  event_counted_3: u_regs.event_q[3]$_DFF_P_/QN -> u_regs.count[127]$_DFF_P_/D
   func   FF     hold      33.0     30.4  _013199_: u_regs.event_q[0]$_SDFF_PP0_/QN -> u_regs.count[161]$_DFF_P_/SI
   worst setup through a changed net in shift at SS: 213.3 ps
   metal timing: 4 scenes, every changed net's paths met

The second column is the same path on the base, ``none`` where it starts at a spare. Sign-off's
timer reads the two spare paths 6.5 and 9.2 ps better than the flow's (below).

Base layers
-----------

Routed again whole (a, b), the tie nets of the used groups moved their V1 vias on the spares that
stay. A V1 via's M1 enclosure is 18 x 22 nm and a horizontal pin bar 18 nm tall, so ``make
metal-xor`` found five M1 differences of up to 18 x 22 nm at ``g015_nand3_0`` and ``g002_nand3_0``.
In c a tie net keeps its wiring less the V1 vias onto the pins that left it and the wiring that
then leads nowhere. That took four repairs: a patch and a via holding each other up kept a stub
over ``g015_flop_1``'s D (DRT-0073), vias were kept whose wire on one layer had gone, the M2 pin B
of each ``XOR2x1`` was left open, and the remnant of group 6's tie net hemmed in its gates, where
the router left 14 shorts. With group 6 dropped and new V1 vias held inside their pins
(``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``), d routed clean in one pass:

.. code-block:: text

   metal ECO: 66229 nets held with 1668414 shapes, 2 of them cut back, 28 nets to route
   detailed route pass 1 left 0 markers
   metal ECO DEF: only the patch's nets changed, on the allowed layers
   base layers: 30 layers up to M1 are equal

Sign-off of the patch
---------------------

In e sign-off's frozen check counted one cell added: ``g015_tiehi``, whose output had been open,
counts as a cell only once it drives a net. f uses a NOR3 with C tied low instead, and
``cells_added`` is 0. The whole metal configuration on f, with the copy's bench and synthesis:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 898 s
   PASS  bench        16 of 16 items passed, 959 s
   PASS  frozen       8 of 8 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 1728 s
   PASS  drc          3 of 3 items passed, 2686 s
   PASS  mutants      2 of 2 items passed, 2744 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for aosta_pbuf_metal: run once with --record, and commit it
   SIGNOFF FAIL aosta_pbuf_metal (not signed off): 29 passed; failed: record; not applicable: antenna,
   rebuilt, levels, faults

Every check but ``record`` passed. ``record`` needs the figures that the clean-checkout run of
``make signoff RECORD=--record`` writes, which has not been run. Mutants: 29 of 30 and 20 of 20
caught. The draw put two mutants in ``pbuf_regs.sv``, both in the ``SCRATCH`` decode (8 and 25,
caught by ``registers`` and ``apb_reset``), and none in the counter hold; the survivor, 28, is in
the scheduler, as in 1.2. The own checks on ``eco_metal.v`` passed (scan shift of all eight chains,
both hold flip-flops still on chain 1; four-state reset; SLVT 5.73%), with no banned instance.

======================================  ====================  ====================  ==================
figure                                  1.2 ECO (r30)         1.3, f                target of 1.3
======================================  ====================  ====================  ==================
setup at SS, func                       +33.5 ps              +26.7 ps              at least +9.5 ps
hold at FF, both modes                  +4.3 ps               +4.3 ps               at least 0
power on the workload                   133.91 mW             133.91 mW             within 0.5%
static IR drop, worst rail              1.89%                 1.89%                 2.5%
cells added, removed, resized, moved                          0, 0, 0, 0            0
nets rerouted                                                 30
DRC violations                          0                     0                     0
cell area                               10,584 um2            10,584 um2
======================================  ====================  ====================  ==================

The block's worst setup falls 6.8 ps below 1.2's ECO. The path is ``spare_g015_flop_1`` to
``u_regs.count[95]``, the top bit of ``OUT0_CELLS``: the hold leaves group 15 over 20 um to the
gates of group 2 and adds a NOR and an inverter ahead of the counter's ripple incrementer. Group 2
lies 7 to 9 um from that counter's loads, and no group on ``clk`` lies nearer to them. 1.2's
worst path, ``g_egress[1].u_sched.count[43]`` into a table macro, keeps its +33.5 ps.

DRC draws 120 of the die's 600 windows. ``make metal-drc-windows`` on this run's windows:
groups 15 and 2 lie in windows 21 and 72, and 28 of the 30 changed nets have wiring in checked
windows, 635 of their 999 wire and via points. ``event_counted_n_1`` and ``event_counted_n_5`` run
outside them.

Changed nets
------------

30 nets: 16 new, the six event nets and ``_039913_`` that lose loads, ``_033294_``, ``_033325_``,
``_029702_`` and the two hold flip-flops' QN nets that gain loads, and the tie nets of groups 2 and
15. Their wiring totals 402.7 um (M2 92.7, M3 185.2, M4 124.8), 110 um of it the M4 run of
``net997`` from ``event_q[3]`` at the east egress, which existed before; the 16 new nets take
89.5 um. Vias: V1 120, V2 169, V3 56. The tie nets gave up 33 V1 vias and their dead wiring.

Not run or not judged here
--------------------------

* The clean-checkout record and release runs of 1.3, so ``record`` of the metal configuration
  has no figures to compare.
* The copy's bench cannot see a hold that acts one edge late at both ends: the write's edge W
  lies somewhere in its transfer, and a late hold fits the next edge, which also lies there. The
  design took every write at the earliest edge that the reset section allows.
* The bench knows the ``AHEAD`` counters only while egress 1 is empty or the counters are held,
  with a margin of 16 edges, because a read ahead shows at no pin.
* Not covered by the bench: a hold write cut off by an APB reset, a counter as the first access
  after a core reset, seeds other than 1.
* ``make spare-report`` was not run on the patched database; ``make metal-compare`` checks the
  spares against their list.
