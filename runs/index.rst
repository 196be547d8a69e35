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
   * - r05
     - depth 5, before the reseq reset fix
     - final (routed, GDS)
     - +27.8
     - 0
     - +6.7
     - 0
     - 0
     - 9,714 (layout)
     - :doc:`r05_routed_layouts`
   * - r06
     - depth 5, 50,559 cells
     - final
     - -12.9
     - -2,746
     - +1.7
     - 0
     - 95
     - 10,055 (layout)
     - :doc:`r05_routed_layouts`
   * - r07
     - depth 5, 50,559 cells
     - final, whole sign-off
     - +33.0
     - 0
     - +4.8
     - 0
     - 0
     - 9,961 (layout)
     - :doc:`r07_first_signoff`
   * - r08
     - depth 5, 50,559 cells
     - final
     - +35.4
     - 0
     - +6.2
     - 0
     - 0
     - 9,909 (layout)
     - :doc:`r05_routed_layouts`
   * - r09
     - depth 5, 50,559 cells
     - final
     - -2.0
     - -8.9
     - +9.4
     - 0
     - 0
     - 9,828 (layout)
     - :doc:`r09_signoff_fixes`
   * - r10
     - depth 5, 50,559 cells
     - final (r09 to route)
     - -5.6
     - -69.8
     - +9.4
     - 0
     - 0
     - not read
     - :doc:`r09_signoff_fixes`
   * - r11
     - depth 5, 50,559 cells
     - final (r09 to route)
     - -1.9
     - -2.1
     - +9.4
     - 0
     - 0
     - not read
     - :doc:`r09_signoff_fixes`
   * - r12
     - depth 5, 50,559 cells
     - final, part of sign-off
     - +6.8
     - 0
     - +0.1
     - 0
     - 0
     - 9,809 (layout)
     - :doc:`r09_signoff_fixes`
   * - r13
     - depth 5, 50,559 cells
     - final
     - +6.8
     - 0
     - +0.1
     - 0
     - 0
     - 9,809 (layout)
     - :doc:`r09_signoff_fixes`
   * - r14
     - depth 5, 50,559 cells
     - final, part of sign-off
     - +13.8
     - 0
     - +8.4
     - 0
     - 0
     - 9,844 (layout)
     - :doc:`r09_signoff_fixes`
   * - r15
     - depth 5, 50,559 cells
     - final, part of sign-off
     - +9.3
     - 0
     - +8.9
     - 0
     - 0
     - 9,883 (layout)
     - :doc:`r09_signoff_fixes`
   * - r16
     - depth 5, 50,559 cells
     - RTL freeze, placement
     - +19.1
     - 0
     - not run
     - not run
     - not run
     - 8,564 (scan twins)
     - :doc:`r16_rtl_freeze`
   * - r17
     - 515f31a, 52,694 cells
     - final
     - -19.6
     - -40.7
     - +3.9
     - 0
     - 0
     - not read
     - :doc:`r17_second_review`
   * - r18
     - 25261b3, 53,060 cells
     - close, SIGNOFF PASS
     - +20.0
     - 0
     - +10.3
     - 0
     - 0
     - 9,988 (layout)
     - :doc:`r17_second_review`
   * - r19
     - 25261b3, 53,060 cells
     - close, SIGNOFF PASS (new machine)
     - +20.0
     - 0
     - +10.3
     - 0
     - 0
     - 9,988 (layout)
     - :doc:`r19_new_machine`
   * - r20
     - 03bdd09, 53,460 cells
     - close and ECO trials
     - +22.2 (ECO +4.4)
     - 0
     - +10.8
     - 0
     - 0
     - 10,025 (layout)
     - :doc:`r20_review_and_eco`
   * - r21
     - be8e98f, 53,460 cells
     - clean checkout, frozen and ECO SIGNOFF PASS
     - +22.2 (ECO +4.4); sign-off +13.4 (ECO +9.5)
     - 0
     - +10.8 (ECO +12.8); sign-off +10.8 (ECO +12.7)
     - 0
     - 0
     - 10,025 (ECO 10,772)
     - :doc:`r21_clean_signoff`
   * - r22
     - bd47ae7 (release 1.0)
     - release runs of r21's build
     - sign-off +13.4 (ECO +9.5)
     - 0
     - sign-off +10.8 (ECO +12.7)
     - 0
     - 0
     - 10,025 (ECO 10,772)
     - :doc:`r22_release`
   * - r23
     - r21's placement, constraints read after extraction
     - close; sign-off slack only
     - +11.8; sign-off +9.5
     - 0
     - +10.3; sign-off +10.2
     - 0
     - 0
     - not recorded
     - :doc:`r23_flow_against_signoff`
   * - r24
     - r21's placement
     - close and ECO
     - +21.6
     - 0
     - +6.4
     - 0
     - 0
     - not recorded
     - :doc:`r24_hold_where_it_misses`
   * - r25
     - r21's placement, four trials
     - close and ECO; sign-off slack only
     - +15.2 to +40.6; sign-off +23.7 to +56.7
     - 0
     - +7.9 to +8.6; sign-off +4.2 to +4.9
     - 0
     - 0
     - not recorded
     - :doc:`r25_hold_buffer_recovery`
   * - r26
     - base: 074a00c, clean clone; A to D from its placement
     - close; sign-off slack only for A to D
     - base +30.8 flow; A to D sign-off +37.4 to +42.3
     - 0
     - base +8.5 flow; A to D sign-off +4.5 to +7.5
     - 0
     - 0
     - not recorded
     - :doc:`r26_port_budgets`
   * - r27
     - release 1.1: 03bdd09's RTL, clean clone of 4b1a0e2
     - sign-off, frozen build and ECO
     - +37.4 / +30.3
     - 0
     - +5.3 / +7.5
     - 0
     - 0
     - 9,683 / 10,345
     - :doc:`r27_release_1_1`
   * - r28
     - release 1.1, ef16a1d, r27's build
     - release runs, frozen build and ECO
     - +37.4 / +30.3
     - 0
     - +5.3 / +7.5
     - 0
     - 0
     - 9,683 / 10,345
     - :doc:`r28_release_1_1`
   * - r29
     - frozen RTL, release 1.2 development (spares, macro branches, ingress clocks)
     - close and ECO (a), trial metal-only patch
     - +58.5 (a, sign-off)
     - 0
     - +4.9 (a, sign-off)
     - 0
     - 0 (patch: routing check)
     - 9,923 with spares (a)
     - :doc:`r29_spare_cells`
   * - r30
     - release 1.2 candidate, 19d50b0
     - ``make signoff`` from a clean checkout, frozen build and ECO
     - +58.5 / +33.5
     - 0
     - +4.9 / +4.3
     - 0
     - 0
     - 9,923 / 10,584
     - :doc:`r30_release_1_2`
   * - r31
     - release 1.2, 5e74dc8
     - ``make signoff RECORD=--release`` from a clean checkout, frozen build and ECO
     - +58.5 / +33.5
     - 0
     - +4.9 / +4.3
     - 0
     - 0
     - 9,923 / 10,584
     - :doc:`r31_release_1_2_run`
   * - r32
     - release 1.3's patch on 5e74dc8's ECO database
     - metal-only patch and its whole sign-off, all but ``record`` passing (f); a to e on the way
     - +26.7 (f, sign-off); -31.8 (a, flow)
     - 0 (f)
     - +4.3 (f)
     - 0
     - 0 (f)
     - 10,584 (f)
     - :doc:`r32_metal_patch`
   * - r33
     - release 1.3, fresh clone of 4debf79
     - record run of all three sign-offs, each passing; own checks passing
     - +58.5 / +33.5 / +26.7
     - 0
     - +4.9 / +4.3 / +4.3
     - 0
     - 0
     - 9,923 / 10,584 / 10,584
     - :doc:`r33_release_1_3`
   * - r34
     - release 1.3 (92d098d), fresh clone
     - release run of all three sign-offs, each passing; own checks passing; outputs equal r33's
     - +58.5 / +33.5 / +26.7
     - 0
     - +4.9 / +4.3 / +4.3
     - 0
     - 0
     - 9,923 / 10,584 / 10,584
     - :doc:`r34_release_1_3_run`
