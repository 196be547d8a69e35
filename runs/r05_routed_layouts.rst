r05 to r08: routed layouts at RESEQ_DEPTH 5
===========================================

These runs took the depth-5 netlist from placement through the clock tree, routing and a final
stage to a routed database, a DEF, a merged GDS and the final netlist (``make final``), with 8
threads. r05 used the netlist of r04 (50,419 cells). The fix of the egress queue and eop reset
in ``pbuf_reseq`` came in before r06, so r06 to r08 use the netlist synthesized from it (50,559
cells, 13,219 flip-flops).

Timing without wires
--------------------

The stage reports of r02 to r05 extracted the routed wires, but the extraction never reached the
timer, so every figure "after extraction" in r02 (hold -2.7 ps) and in the first r05 report was
timed with no wire load at all. The reports and the final stage now write the extraction to a
SPEF file and read it back. On the same r05 route database:

.. list-table::
   :header-rows: 1

   * - figure
     - no wires
     - extracted wires
   * - setup WNS at SS, func
     - +54.6 ps
     - +27.8 ps
   * - hold at FF, func
     - -14.3 ps
     - +6.3 ps
   * - hold at SS, func
     - -26.5 ps
     - +20.8 ps
   * - clock insertion at SS, mean of the registers
     - 193 ps
     - 345 ps

Hold after routing
------------------

In shift mode the scan inputs have a hold check that functional mode drops, and the first flop of
each chain missed it by up to 79 ps at SS. The new final stage loads both modes at both corners
on the extracted wires, repairs hold, legalizes only the new cells, reroutes the nets of every
changed cell and its neighbours, and fills. In r07 it added 717 hold buffers and rerouted
19,704 nets.

The router can stop with markers left after its rounds (18 at the route stage of r07, 95 after
the final stage of r06). Both stages now call the detailed route again, up to three times,
until no marker is left. r07 needed two calls in the final stage.

Clock tree
----------

The macros leave the clock net while the tree is built and then get a buffer each. In r05 the
buffer hung two levels above the leaf nearest the clock pin. Because the tree is uneven (depth 5
to 6), that gave leads of 11 to 81 ps over the registers that feed each macro. From r06 on the
tap is the tree net within 60 um of the pin whose arrival comes nearest to a lead of 25 ps.
r06 also took nets behind clock gates as taps, which would gate the macros' clocks, so taps
are now taken from ungated nets only. r08 started from the placement of r07 and weighted a late tap twice, which moved one macro.
Neither reaches the planned lead, because no ungated net within reach arrives early enough:
the macros run from 19 ps ahead of their input registers to 19 ps behind them at SS. Their
input hold is met by the hold repair instead.

r06 bounded the tree's skew at 20 ps. The tree grew from about 350 to 450 ps, hold repair at
the tree added 7,456 buffers against 5,710, setup ended at -12.9 ps, and after routing the skew
at SS was 65 ps anyway. The bound was dropped again.

Clock report of r07 at SS (``make clock-report``)::

    clk       registers 13133  insertion  306.2 mean  342.8 max  376.0  skew  69.8
              gates        34  arrival    195.2 to  312.4
              macros       10  arrival    316.9 to  363.0  ahead of input registers  -8.9 to   9.6
              ports      1193  worst offset from mean  -33.5 (3.5% of period) at u_regs.event_q[2]$_SDFF_PP0_
    apb_pclk  registers    86  insertion   83.5 mean   84.8 max   85.4  skew   1.9

Figures
-------

Setup at SS and hold at FF are from the final database on extracted wires, both corners loaded
in one session. Overflow counts global-route edges over their full track capacity. Every run
had some edges over the capacity left after the layer adjustment (714 in r07), all within the
free tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
     - r07
     - r08
   * - change
     - baseline
     - skew bound 20 ps
     - no bound, ungated taps
     - late taps weighted
   * - setup WNS / TNS at SS (ps)
     - +27.8 / 0
     - -12.9 / -2,746
     - +33.0 / 0
     - +35.4 / 0
   * - hold at FF, func / shift (ps)
     - +6.7 / +10.4
     - +1.7 / +1.7
     - +4.8 / +4.8
     - +6.2 / +7.5
   * - overflow at global route
     - 0
     - 0
     - 0
     - 0
   * - router markers at the end
     - 0
     - 95
     - 0
     - 0
   * - skew / insertion at SS (ps)
     - 58 / 324 to 383
     - 65 / 416 to 481
     - 70 / 306 to 376
     - 56 / 311 to 367
   * - worst port register from the mean at SS
     - -20.6 ps
     - +44.5 ps
     - -33.5 ps
     - +29.8 ps
   * - utilization
     - 49.1%
     - 49.7%
     - 49.5%
     - 49.4%
   * - cells without taps and fill, area
     - 63,372, 9,714 um2
     - 67,553, 10,055 um2
     - 66,232, 9,961 um2
     - 65,876, 9,909 um2

r07 went to the whole sign-off (:doc:`r07_first_signoff`). Not run on these layouts: DRC and
LVS outside that sign-off, and any check of the merged GDS other than the merge's own.
