Aosta-PBUF integration notes
============================

Aosta-PBUF is a flat hard block in ASAP7, one level with top module ``aosta_pbuf``. The chip holds
32 instances, and each one feeds two 200 Gb/s links from the distribution crossbar. The block's
ports and registers are specified in the interface specification, and its design and floorplan in
the design specification.

Clocks
------

=============== =============== =============== ==============================================
clock           ``func``        ``shift``       notes
=============== =============== =============== ==============================================
``clk``         1.05 GHz        100 MHz         cell ports and all core logic
``apb_pclk``    100 MHz         100 MHz         asynchronous to ``clk``, APB port and chain 7
=============== =============== =============== ==============================================

* The block's timing assumes 30 ps of setup and 8 ps of hold uncertainty on both clocks. The
  chip's jitter must fit within them.
* The block contains its clock trees. Port budgets count from the mean clock arrival at the block's
  registers, so the chip must deliver ``clk`` to the pin early by the block's insertion delay. The
  routed layouts measured a mean of about 345 ps at the slow corner (r05 and r07), above the
  estimate of 200 to 240 ps. The figure of the signed-off layout is given in the Liberty view.
* No port runs on a divided or derived clock.

Resets
------

* ``rst_n`` and ``apb_presetn`` are active low and may change at any time. Both their assertion
  and their release pass a two-flop synchronizer inside the block, so the block's ports change only
  after clock edges, two edges after the reset is sampled. The chip needs no reset synchronizer for
  them.
* Each reset must be held low for at least four cycles of its domain's clock, with that clock
  running. At power-up the block's outputs are undefined until the second edge of each clock that
  samples its reset low, so the neighbours must still be in reset then. ``rst_n`` should also be held for at least four ``apb_pclk`` cycles, so that a transfer
  waiting on the core always ends with ``apb_pslverr``.
* Either reset can be used alone. A core reset discards all buffered cells and returns the
  configuration to its reset values. An APB reset leaves traffic and configuration untouched.
* Both resets must be asserted at power-up.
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
* The outputs of the reset synchronizers, which fall as soon as a reset is asserted, also gate
  ``in*_ready``, ``out*_valid`` and ``apb_pready`` just before their pins to close them at once.
* Pin layers and positions are given in the LEF view. Pins on the west and east edges use the
  horizontal layers and pins on the south edge the vertical layers.

Power
-----

* The block's supply is an M8 and M9 mesh, which the chip must feed directly at its bumps, on a
  50 um pitch for each rail. No chip grid may stand between the bumps and this mesh.
* The static IR budget of 2.5% per rail is used up inside the block, from bump to cell. Package and
  board drop lie outside this budget.
* We estimate the block at about 100 mW at full load, 62 mW of it in the SRAM macros. This figure
  rests on typical-only macro views and is an estimate.
* Signals use M1 to M7 throughout the outline, and M8 and M9 carry the block's power. No chip
  signal can cross the block.

Test
----

* The block has eight scan chains on ``scan_in[n]`` and ``scan_out[n]``. Chains 0 to 6 run on
  ``clk`` and chain 7 on ``apb_pclk``. No chain changes clock.
* Shift runs at 10 ns on both clocks with ``scan_en`` and ``scan_mode`` high. ``scan_en`` is also
  the test enable of all clock gates. Capture takes ``scan_en`` low with ``scan_mode`` high.
* In the placed design of r04, chains 0 to 6 hold 1,875 or 1,876 flip-flops each and chain 7
  holds 84. The stitched lengths of the final netlist are given with it.
* In functional use ``scan_en`` and ``scan_mode`` must be tied low.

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

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - full layout with the macros merged in
   * - LEF
     - outline, pins with their layers, routing blockage on M1 to M7, power on M8 and M9
   * - Liberty
     - timing model of the ports at the slow and fast corners, with the clock insertion delay
   * - netlist
     - gate-level Verilog with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - the block's constraints for ``func`` and ``shift``

The Makefile builds all views from the signed-off database. Figures in them that rest on the
typical-only SRAM and register file views are estimates. After the kit update the views are rebuilt
from the ECO database. Macros, pins and power straps do not move in the ECO, so the LEF keeps its
pins and outline.
