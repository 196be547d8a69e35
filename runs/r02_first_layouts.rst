r02: first layouts at RESEQ_DEPTH 4
===================================

The first runs of the layout flow took the depth-4 netlist (49,333 cells) through placement,
and two of them on through the clock tree and routing, with 8 threads. Each run is a row of
settings in ``flow/config.tcl`` and a build folder of its own; the figures below come from
the last of them.

Three faults of the early floorplans decided the scripts as they stand:

- The slice row first did not fit the core at its first outline, and blockages that the
  legalizer later emptied let cells into the slice channels. The floorplan script now checks
  that the row fits and places the pairs from the core's width.
- The table macros' pins sat on the M5 strap grid. The router then dropped vias onto the
  macros' own M4 supply bars, for 1,460 violations. Placing the tables half a track off that
  grid routed clean.
- Each macro clock pin hung directly on a tree net loads it like about 50 flops, which made
  that branch about 200 ps late, and chains stitched before the tree crossed leaves 8,026
  times. Each macro clock pin now gets its own buffer one level above its leaf, and chains are
  reordered by clock leaf after the tree. Hold buffers fell from about 12,300 to 5,208.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree and route
   * - setup WNS at SS
     - +51.1 ps
     - +41.5 ps
   * - TNS
     - 0
     - 0
   * - hold at FF, after extraction
     - not run
     - -2.7 ps, TNS -18 ps, on scan links
   * - utilization
     - 47.8%
     - 48.9%
   * - router violations
     - n/a
     - 6,633 in the first pass, 0 at the end

The ports' budgets reference the mean clock arrival only once the tree is built and the SDC is
read again; without the second read, ``in1_ready`` showed -309 ps. The worst placed paths were
the tables' read enables (from the write queue's head pointer), the lane data into the
tables' write queues and the reset gate on ``in*_ready``.

Not run on these layouts: the whole sign-off, DRC and LVS, IR drop, the sign-off clock checks
and the scan shift simulation.
