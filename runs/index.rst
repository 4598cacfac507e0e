Runs
====

Every run that decided something has a record beside this table. Timing is the ``func`` mode at the slow corner
(1.08 V, 125 C) with scan flops, clock gates, 5% derates and the specification's uncertainty. Before the clock
tree, clocks are ideal and hold figures are not meaningful. Areas are standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`ulf_group_01_placement`
     - ``ulf_group``
     - detailed placement
     - 0.000 (+0.758)
     - 0.000
     - -0.353 (ideal clock)
     - not routed
     - not routed
     - 363,646
   * - :doc:`ulf_group_02_sram_clock_lead`
     - ``ulf_group``
     - clock tree
     - 0.000 (+0.852)
     - 0.000
     - +0.016 (fast, estimate)
     - not routed
     - not routed
     - 433,448
   * - :doc:`ulf_group_03_tie_cells_global_route`
     - ``ulf_group``
     - global route
     - 0.000 (+0.27)
     - 0.000
     - met
     - 0 (was 31)
     - not routed
     - 434,319
   * - :doc:`ulf_group_04_route_final`
     - ``ulf_group``
     - final, flow report
     - 0.000 (+0.58)
     - 0.000
     - 0.00 (1 endpoint)
     - 0
     - 0 router markers
     - 434,438
   * - :doc:`ulf_group_05_signoff_base`
     - ``ulf_group``
     - final, sign-off
     - +0.063
     - 0.000
     - -0.002 (fast)
     - 0
     - 0 router, 0 deck
     - 434,438
   * - :doc:`ulf_group_06_eco`
     - ``ulf_group``
     - ECO, sign-off
     - +0.074
     - 0.000
     - +0.023
     - 0
     - 0 router, 0 deck
     - 435,204
   * - :doc:`cesena_ulf_01_placement`
     - ``cesena_ulf``
     - detailed placement
     - 0.000 (+0.007)
     - 0.000
     - -1.391 (ideal clock)
     - not routed
     - not routed
     - 305,531
   * - :doc:`cesena_ulf_02_clock_tree`
     - ``cesena_ulf``
     - global route (flow constraints)
     - +0.070
     - 0.000
     - +0.100 (margin 0.1)
     - 0
     - not routed
     - 400,576
   * - :doc:`cesena_ulf_03_route_signoff`
     - ``cesena_ulf``
     - final, sign-off
     - -0.974
     - -2.891
     - -0.014 (shift, fast)
     - 0
     - 0
     - 400,625
   * - :doc:`cesena_ulf_04_timing_eco`
     - ``cesena_ulf``
     - ECO, partial sign-off
     - met
     - 0.000
     - met
     - 0
     - 0 (drc not run)
     - not measured
   * - :doc:`ulf_group_07_eco_stage`
     - ``ulf_group``
     - ECO stage, sign-off (run B)
     - +0.892
     - 0.000
     - +0.006
     - 0
     - 0 router, 0 deck
     - 445,680
   * - :doc:`cesena_ulf_05_clock_spine`
     - ``cesena_ulf``
     - global route, two trees
     - 0.000 (spine), -0.054 (serial)
     - estimated
     - -0.141, -0.111 (fast, before the ECO)
     - 0
     - not routed
     - not measured
   * - :doc:`cesena_ulf_06_closure`
     - both levels
     - first release run, sign-off
     - +0.926 (partition), +0.759 (top)
     - 0.000
     - +0.015 (partition), -0.041 (top, fast)
     - 0
     - 0 router, 0 deck
     - 448,991 (partition), 421,697 (top)
   * - :doc:`release_1_0`
     - both levels
     - release 1.0, sign-off of both levels
     - +0.926 (partition), +0.759 (top)
     - 0.000
     - +0.015 (partition), -0.041 (top, fast)
     - 0
     - 0 router, 0 deck
     - 448,991 (partition), 421,697 (top)
   * - :doc:`cesena_ulf_07_eco_round`
     - ``cesena_ulf``
     - second ECO round on the release database, partial sign-off
     - +0.759
     - 0.000
     - met (slack 63 of 63)
     - 0
     - 0 router
     - not measured
   * - :doc:`cesena_ulf_08_view_arcs`
     - both levels
     - timing sessions on the release 1.0 build, views and flat sessions only
     - +0.678 (flat)
     - 0.000
     - -0.041 (flat, fast)
     - not routed again
     - not routed again
     - not changed
   * - :doc:`release_1_1`
     - both levels
     - release 1.1, sign-off of both levels
     - +0.926 (partition), +1.002 (top)
     - 0.000
     - +0.023 (partition), +0.051 (top)
     - 0
     - 0 router, 0 deck
     - 449,013 (partition), 422,142 (top)
   * - :doc:`release_1_2`
     - both levels
     - release 1.2, sign-off of both levels
     - +0.926 (partition), +0.900 (top)
     - 0.000
     - +0.023 (partition), +0.008 (top)
     - 0
     - 0 router, 0 deck
     - 449,013 (partition), 423,192 (top)
   * - :doc:`cesena_ulf_09_repeatable_tree`
     - ``cesena_ulf``
     - the top rebuilt to its ECO from release 1.2's partition, and its clock tree step alone under other
       process conditions
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
     - not changed
   * - :doc:`cesena_ulf_10_cell_account`
     - both levels
     - every stage database of release 1.2 counted; tree step and global route of the partition with other settings
     - not changed
     - not changed
     - not changed
     - not routed again
     - not routed again
     - not changed
   * - :doc:`release_1_3`
     - both levels
     - release 1.3, sign-off of both levels
     - +0.625 (partition), +0.340 (top)
     - 0.000
     - +0.041 (partition), +0.052 (top)
     - 0
     - 0 router, 0 deck
     - 401,097 (partition), 408,959 (top)
   * - :doc:`release_1_4`
     - both levels
     - release 1.4, sign-off of both levels; a second build of its top with another clock tree
     - +0.625 (partition), +0.553 (top)
     - 0.000
     - +0.041 (partition), +0.051 (top)
     - 0
     - 0 router, 0 deck
     - 401,097 (partition), 409,383 (top)
   * - :doc:`release_1_5`
     - both levels
     - release 1.5, sign-off of both levels
     - +0.625 (partition), +0.551 (top)
     - 0.000
     - +0.041 (partition), +0.051 (top)
     - 0
     - 0 router, 0 deck
     - 401,097 (partition), 409,494 (top)
   * - :doc:`cesena_ulf_11_view_extraction`
     - both levels
     - release 1.5's sign-off layouts timed again through the views and flat; no layout changed
     - not changed
     - not changed
     - +0.028 flat at fast on the merged SPEF (+0.017 before)
     - not routed again
     - not routed again
     - not changed
   * - :doc:`release_1_6`
     - both levels
     - release 1.6, sign-off of both levels; views from sign-off's extraction, top laid out again
     - +0.625 (partition), +0.828 (top)
     - 0.000
     - +0.041 (partition), +0.053 (top)
     - 0
     - 0 router, 0 deck
     - 401,097 (partition), 409,510 (top)
   * - :doc:`cesena_ulf_12_eco_resize_checks`
     - ``cesena_ulf``
     - ECO second round again on release 1.6's first round, with checks on each resize and typical at partition pins
     - +0.828
     - 0.000
     - +0.053
     - not measured
     - 0 router, deck not run
     - one sg13g2_buf_16 more than release 1.6 (+45)
   * - :doc:`cesena_ulf_13_metal_eco_trial`
     - ``cesena_ulf``
     - dry run of the metal-only ECO on release 1.6's top, one tie pin moved; 68 nets rerouted, 0 cells changed
     - not timed
     - not timed
     - not timed
     - not reported
     - 0 router
     - not changed
   * - :doc:`ulf_group_08_global_route_hold`
     - ``ulf_group``
     - release 1.6's tree routed again with the clock nets on Metal3 to Metal5, sign-off slack of the base layout
     - +0.572 (sign-off, before the ECO)
     - 0.000
     - +0.019 (sign-off, before the ECO; 18 hold buffers at global route, was 161)
     - 0
     - 0 router
     - not measured
   * - :doc:`release_1_7`
     - both levels
     - release 1.7, sign-off of both levels; spare cells, ID cells, fixed flow environment, two equal builds
     - +0.458 (partition), +0.504 (top)
     - 0.000
     - +0.043 (partition), +0.039 (top)
     - 0
     - 0 router, 0 deck
     - 405,058 (partition), 420,743 (top)
   * - :doc:`release_1_7_1`
     - both levels
     - release 1.7.1 (commit ``50e518b``), sign-off of both levels; partition signed off, top failed ``routing``,
       ``drc`` and ``lvs`` on one net over interleaver SRAM 3 after the ECO's routing; not released
     - +0.438 (partition), +0.360 (top)
     - 0.000
     - +0.043 (partition), +0.051 (top)
     - not recorded
     - 0 router, 0 deck (partition); 27 router, 4 deck, 1 LVS short (top)
     - 405,582 (partition), 420,513 (top)
   * - :doc:`release_1_8`
     - both levels
     - release 1.8 (commit ``df4d01e``), sign-off of both levels after three RTL mends; first top ECO stopped on
       177 router violations over interleaver SRAM 3 (FLW-0977)
     - +0.606 (partition), +0.068 (top before its ECO)
     - 0.000
     - +0.049 (partition)
     - 0
     - 0 router, 0 deck (partition); 2 router before the ECO, 177 in the ECO (top)
     - 413,801 (partition)
   * - :doc:`release_1_8`
     - ``cesena_ulf``
     - release 1.8, the top's ECO again at ``ca325b3`` with 64 routing passes, and its sign-off; both levels signed
       off
     - +0.328
     - 0.000
     - +0.052
     - 0
     - 0 router, 0 deck
     - 423,788
   * - :doc:`release_1_9`
     - ``ulf_group``
     - release 1.9 (commit ``70411d5``), antenna diodes at the SRAM inputs, partition sign-off
     - +0.628
     - 0.000
     - +0.047
     - 0
     - 0 router, 0 deck
     - 415,391
   * - :doc:`release_1_9`
     - ``cesena_ulf``
     - release 1.9, the top's second ECO at ``18c441c`` with the SRAMs kept out of its global routing, and its
       sign-off; both levels signed off; the first ECO kept 3 shorts over interleaver SRAM 3
     - +0.294
     - 0.000
     - +0.050
     - 0
     - 0 router, 0 deck
     - 428,801
