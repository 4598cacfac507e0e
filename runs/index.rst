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
