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
