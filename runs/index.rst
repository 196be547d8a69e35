Runs
====

One row for each run that reached a stage or decided something. Setup figures are at SS with
5% OCV and 30 ps uncertainty, hold figures at FF; "est." marks slack that rests on the
typical-only SRAM views. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 10 10 10 8 10 24

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - RESEQ_DEPTH 3 to 6
     - synthesis
     - +3 est.
     - 0
     - not run
     - not run
     - not run
     - 7,132 to 7,780
     - :doc:`r01_first_synthesis`
   * - r02
     - depth 4, early trials
     - placement, route
     - +41.5 (route)
     - 0
     - -2.7
     - 0 after repair
     - 0
     - not recorded
     - :doc:`r02_first_layouts`
   * - r03
     - depth 4
     - mutation run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r03_table_mask`
   * - r04
     - depth 5
     - placement
     - +43.9
     - 0
     - not run
     - not run
     - not run
     - 7,583 (synthesis)
     - :doc:`r04_depth5_placement`
