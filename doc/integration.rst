Aosta-PBUF integration notes
============================

Aosta-PBUF is a flat hard block in ASAP7, one level with top module ``aosta_pbuf``. The chip holds
32 instances, and each one feeds two 200 Gb/s links from the distribution crossbar. The block's
ports and registers are specified in the interface specification, and its design and floorplan in
the design specification.

Three builds are handed over. The frozen build is the layout signed off with the installed kit.
The ECO build is the same layout after the kit update (below), signed off at the same limits with
the updated kit. Release 1.3 is the ECO build with a metal-only change, the counter hold
(below), signed off at the same limits with the updated kit. A chip that uses the updated kit
takes the views of release 1.3, or those of the ECO build where it does not take the change.

Release 1.2 takes the place of release 1.1 without a change at the chip's level of floorplan: its
outline, pins and pin order, macros, supply shapes, fixed cells other than the spares and LEF view
are those of 1.1, compared with a build of 1.1 from its own commit (``make release-compare``), and
1.1 kept those of 1.0. 1.2 adds 70 groups of spare cells to the base layers for metal-only changes
(below). Its netlist, clock tree, hold buffers and scan chain order are new, and the chains hold
the spare flip-flops, so the chip takes all of 1.2's other views together, and test patterns come
from 1.2's netlist and chain order.

Views
-----

``make views`` writes the views of the frozen build into ``build/views/close/``, ``make
views-eco`` those of the ECO build into ``build/views/eco/`` and ``make views-metal`` those of
release 1.3 into ``build/views/eco_metal/``, each from its signed-off database.
``make views-check`` reads them back as the chip would. Views are built, not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``aosta_pbuf.gds``
     - full layout with the standard cells merged in. The SRAM and register file macros are the
       kit's abstracts and have no layout of their own.
   * - ``aosta_pbuf.lef``
     - abstract: outline 292.68 x 195.75 um, signal pins on M4 to M7, obstructions over the
       whole outline on M1 to M8, ``VDD`` and ``VSS`` pins on the M9 mesh
   * - ``aosta_pbuf_slow.lib``, ``aosta_pbuf_fast.lib``
     - timing models at SS and FF, each written with that corner alone loaded, with the clock
       tree propagated. The arcs carry the clock insertion delay and the port timing.
   * - ``aosta_pbuf.v``
     - gate-level netlist with the scan chains stitched
   * - ``aosta_pbuf_slow.spef``, ``_typical``, ``_fast``
     - extracted parasitics. The kit has one set of extraction rules, so the three files are
       equal. The ECO's views come from the updated rules.
   * - ``aosta_pbuf_spares.txt``
     - the spare cells, one a line: instance, master, lower-left corner in um, orientation and
       placement status. Every spare is fixed, and the ECO build keeps the same list.
   * - ``aosta_pbuf_func.sdc``, ``aosta_pbuf_shift.sdc``
     - the block's constraints for each mode, standing alone. The port delays are written as the
       timer resolved them on the routed database, against one reference register at the mean
       clock arrival.

The Liberty models leave out the timing exceptions that end at ports (the reset and ``scan_out``
bounds), so they are tighter there than the block. Figures in all views that rest on the
typical-only SRAM and register file views are estimates.

Clocks
------

=============== =============== =============== ==============================================
clock           ``func``        ``shift``       notes
=============== =============== =============== ==============================================
``clk``         1.05 GHz        100 MHz         cell ports and all core logic
``apb_pclk``    100 MHz         100 MHz         asynchronous to ``clk``, APB port and chain 7;
                                                may stop between transfers
=============== =============== =============== ==============================================

* The block's timing assumes 30 ps of setup and 8 ps of hold uncertainty on both clocks. The
  chip's jitter must fit within them.
* The block contains its clock trees. Port budgets count from the mean clock arrival at the
  block's registers, so the chip must deliver ``clk`` to the pin early by the block's insertion
  delay. The Liberty views give it as the clock tree path of ``clk``. At the smallest input slew
  the frozen build's is 239 to 367 ps at SS and 123 to 207 ps at FF, and the ECO build's 246 to
  382 ps at SS and 126 to 213 ps at FF (views of release 1.2, r30; 1.1 gave 255 to 386 and 144 to
  214 ps for the frozen build). The ECO's tree is slower because its clock gates moved from SLVT
  to LVT.
* No port runs on a divided or derived clock.

Resets
------

* ``rst_n`` and ``apb_presetn`` are active low and may change at any time. Both their assertion
  and their release pass a two-flop synchronizer inside the block, so the block's ports change only
  just after clock edges. The chip needs no reset synchronizer for them.
* Each reset must be held low for at least four cycles of its domain's clock, with that clock
  running. At power-up both resets must be asserted, and the block's outputs are undefined until
  just after the second edge of each clock that samples its reset low. The neighbours must keep
  ``in*_valid``, ``out*_ready`` and ``apb_psel`` low until then.
* Either reset can be used alone. A core reset discards all buffered cells and returns the
  configuration to its reset values. APB transfers go on through it with their usual wait states,
  and those that the core takes while in reset end with ``apb_pslverr`` and have no effect. An
  APB reset abandons the transfer in progress and leaves traffic and configuration untouched. The
  master may drop its transfer at any ``apb_pclk`` edge while ``apb_presetn`` is low, and does not
  continue it after ``apb_presetn`` rises.
* In ``scan_mode`` the synchronizers are bypassed, and the tester drives both resets directly.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 14 20

   * - ports
     - input delay
     - output delay
     - mode
     - side
   * - ``in*_valid``, ``in*_data``, ``in*_queue``, ``in*_eop``, ``in*_ready``
     - 620 ps
     - 620 ps
     - ``func``
     - west, upper half
   * - ``out*_valid``, ``out*_data``, ``out*_queue``, ``out*_eop``, ``out*_ready``
     - 430 ps
     - 430 ps
     - ``func``
     - east, lower half
   * - APB
     - 4 ns
     - 4 ns
     - ``func``
     - south
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - 4 ns
     - ``shift``
     - south
   * - ``clk``, ``apb_pclk``, ``rst_n``, ``apb_presetn``, ``scan_en``, ``scan_mode``
     -
     -
     -
     - south, ``clk`` at the middle

* Each budget is the chip's share of the period, counted from the mean clock arrival at the
  block's registers. The block keeps the rest. At 952 ps the ingress ports leave the block about a
  third of the period, because the crossbar is across the die.
* Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and outputs to drive 5 fF.
  The chip must buffer its wires to match.
* Ingress inputs reach registers at the pins through at most one gate. ``out*_ready`` drives a
  short select in front of the resequencer's registers and the event counters. Cell port outputs
  come from registers.
* The second flop of the core reset synchronizer closes ``in*_ready`` and ``out*_valid`` through
  one gate at the pins, and that of the APB reset synchronizer closes ``apb_pready``. These paths
  are timed with the port budgets.
* Pin layers and positions are given in the LEF view. Pins on the west and east edges use the
  horizontal layers and pins on the south edge the vertical layers.

Power
-----

* The block's supply is an M8 and M9 mesh, which the chip must feed directly at its bumps, on a
  50 um pitch for each rail. No chip grid may stand between the bumps and this mesh. The LEF
  view gives the M9 straps as the supply pins and blocks M8.
* The static IR budget of 2.5% per rail is used up inside the block, from bump to cell. Package and
  board drop lie outside this budget.
* Sign-off estimates the frozen build at 132.3 mW and the ECO build at 133.9 mW (release 1.2,
  r30; release 1.1: 131.6 and 133.3 mW) on the workload run's activity at the typical corner,
  with the macros at 9 mW for each SRAM and 2 mW for each register file. The spares take 0.26 mW
  of it, nearly all in their flip-flops' clock. It rests on typical-only macro views and is an
  estimate.
* Signals use M1 to M7 throughout the outline, and M8 and M9 carry the block's power. No chip
  signal can cross the block.

Kit update
----------

The kit update is applied at build time by ``eco/kit_update.py`` to a copy of the installed kit:

* In each of RVT, LVT and SLVT it bans the smallest drive of every logic function that also comes
  larger (46 cells a Vt), and every SLVT flip-flop, latch and clock gate (26 more). Tie, tap,
  filler and decap cells and the hold buffers come in one drive or have no logic function and
  are not banned.
* It raises wire capacitance by 10% on M1 to M5 and by 6% on M6 and M7, in the extraction rules
  and in the layer RC of the flow. Resistance and vias are unchanged.

The ECO build replaces every banned instance with the next drive of its function (SLVT storage
cells move to LVT), repairs timing under the new capacitance, and reroutes what changed. Its ports,
pins, pin order, outline, macros and power straps are those of the frozen build, and its logic is
the frozen build's up to sizes and buffers. It keeps every spare cell with its master and place.
On release 1.2 (r30) it replaced 35,493 instances of 63 types, took the layout from 64,642 to 64,716 cells, and
grew the cell area from 9,923 to 10,584 um2 (51.0% utilization with the macros). Sign-off read
+33.5 ps of setup at SS, +4.3 ps of hold at FF and 133.9 mW, against +58.5 ps, +4.9 ps and
132.3 mW for the frozen build. The ECO's clock tree is slower, so its port budgets count from a
later mean arrival (363 against 348 ps at SS).

Test
----

* The block has eight scan chains on ``scan_in[n]`` and ``scan_out[n]``. Chains 0 to 6 run on
  ``clk`` and chain 7 on ``apb_pclk``. No chain changes clock.
* Shift runs at 10 ns on both clocks with ``scan_en`` and ``scan_mode`` high. ``scan_en`` is also
  the test enable of all clock gates. Capture takes ``scan_en`` low with ``scan_mode`` high.
* The flip-flops of the three reset synchronizers are not on the chains, since ``scan_mode``
  bypasses them.
* The chain order of the netlist view is written with the layout (``scan_chains_tree.txt`` in the
  flow's build folder). Each chain follows the clock tree, subtree by subtree, so the order is a
  property of the layout and changed from release 1.0 to 1.1 and again to 1.2, whose chains also
  hold the 140 spare flip-flops. The ECO keeps every register and its chain position.
* In functional use ``scan_en`` and ``scan_mode`` must be tied low.

Spare cells
-----------

The base layers hold 70 groups of spare cells, 1,190 cells in all, spread by the registers of
each unit so that every register of a control unit lies within 30 um of a group. A group holds
two each of ``NAND2x1``, ``NOR2x1`` and ``INVx2``, one each of ``AOI21x1``, ``OAI21x1``,
``AOI22x1``, ``NAND3x1``, ``NOR3x1``, ``XOR2x1`` and ``BUFx4``, two ``SDFHx2`` scan flip-flops,
and a ``TIELOx1`` that ties every spare input of the group, all RVT. A ``TIEHIx1`` stands by as a
constant 1. The three groups among the APB bridge clock their flip-flops from ``apb_pclk``, the
rest from ``clk``. The spare flip-flops are on the scan chains and on the clock tree, and their
outputs drive only the chains.

A functional change through the spares changes V1 to V6 and M2 to M7 only, and keeps every layer
up to M1 (``make metal`` makes release 1.3's change so, and doc/plan.rst gives the procedure).
The block's other views change with it, the LEF view aside.

Release 1.3: the counter hold
-----------------------------

Release 1.3 adds ``COUNT_HOLD``, bit 4 of ``CTRL``, which holds the six event counters so that
software can read them as one interval (interface specification, "Counter hold"). It is made on
the ECO build's layout through 18 spares, and for the chip it changes:

* the netlist and the metal and via layers V1 to V6 and M2 to M7, in 30 nets. Every layer up to M1
  is the ECO build's, shape for shape (``make metal-xor``), and every cell keeps its master and
  place.
* nothing of the abstract. Outline, pins and pin order, macros, fixed cells, supply shapes and the
  LEF view are the ECO build's (``make metal-compare``), so the chip's floorplan and routing stay.
* the spare list. ``aosta_pbuf_spares.txt`` of release 1.3 marks each spare in use with
  ``serves`` and the function that it now serves, and counts the spares left by function and by
  group. Groups 2 and 15 are partly used.
* the timing views. The Liberty models, SPEF and netlist are written anew from the patched
  database. The scan chains keep their order and length; the two hold flip-flops were spares on
  the chains already, so test patterns need only the new netlist's logic.
* software. A ``CTRL`` write sets the four enables and the hold together, so software must write
  ``CTRL`` by read-modify-write. A write of 0xFFFF_FFF0, which 1.2 took as "all ports off", also
  sets the hold on 1.3. Bits above 4 read 0 and ignore writes.


Constant outputs
----------------

``out0_queue[4]`` is always 0 and ``out1_queue[4]`` always 1, driven by tie cells. They carry the
egress port bit, so the full queue number leaves with each cell. The chip can leave them
unconnected.

What the system must handle
---------------------------

* Occupancy-ranked service gives a short queue no bound on its wait while a longer queue of the
  same egress port is kept at least as long. Traffic that needs a latency bound must not share a
  port with a queue that is kept long.
* Valid and ready carry no per-queue back-pressure. An egress port whose ``out*_ready`` stays low
  fills its 16 queues, the first cell for a full queue then stops its ingress port, and the other
  egress port can run dry. The link's flow control must not hold ``out*_ready`` low for long, or
  the crossbar must stop sending to that port's queues, for example by reading ``QUEUE_FILL``.
* The block does not interpret end of packet. Cells of two packets sent to one queue from both
  ingress ports at once interleave, so the crossbar must send one packet at a time to a queue.
