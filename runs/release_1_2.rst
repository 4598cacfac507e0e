Release 1.2
===========

Release 1.2 is the run of ``make -k -j2 signoff`` and then ``make handoff`` on a clean checkout of commit
``d516b8d2f45733cd56f50a2c613c737239c73076`` with an empty build folder, on 15 cores. It adds to release 1.1 the
derated check arcs of the timing views, the views' ``clk_word`` transition, and flat sessions that read sign-off's
cell library and reference registers (``runs/cesena_ulf_08_view_arcs.rst``). The top's ECO no longer adds hold
uncertainty at the partitions' clock pins. The annotated tag ``v1.2`` marks the commit that adds this record, the
README, the run's generated documents, its layout pictures and its figures in the integration notes to that commit,
and changes nothing else.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - Start
     - 2026-12-25 17:41:40
     -
   * - ``make -k -j2 signoff``
     - ended 19:10:16
     - exit 0: both levels signed off, every own check passed, documents generated
   * - ``make handoff``
     - ended 19:21:45
     - exit 0: both levels' views written and checked against their databases

The run shared the machine with the end of the release 1.1 run for its first 34 minutes. The sign-off lines::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's layout is the one of release 1.1, since nothing that builds it changed. Its views were written
with derated check arcs, each corner checked against its own model without derates::

   views: fast view, clk_word transition 0.078 ns
   views: 1957 check arcs taken again, within 0.000005 ns of the model without derates
   views: check arcs derated, the largest by 0.0986 ns

On these views the top's ECO inserted 66 hold buffers in its first round (50 in ``func``, 16 in ``shift``), where
release 1.1 inserted 35 with the extra uncertainty. The second round read hold at -0.051 ns on the parasitics of
the first round's routing and repaired it, with one more hold buffer among 18 changed cells::

   eco: 18 cells new, resized, moved or reconnected, 18 nets to route again
   eco: 0 router violations left

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group``
     - ``cesena_ulf``
   * - Setup, worst of every mode and corner
     - +0.926 ns
     - +0.900 ns
   * - Hold, worst of every mode and corner
     - +0.023 ns (``mbist``, fast)
     - +0.008 ns (``shift``, fast, removal at the slow-control reset synchronizer from ``rst_sc_n``)
   * - Register hold, worst
     - +0.023 ns
     - +0.050 ns
   * - Mean ``clk_word`` arrival, slow and fast
     - 1.948 and 0.843 ns
     - 3.719 and 1.661 ns
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.271 ns
     - 0.434 ns (at most 0.5)
   * - Clock slew at typical
     - 70.3 ps
     - 125.3 ps
   * - Static IR drop
     - 0.125%
     - 0.534%
   * - Power, sustained workload, typical
     - 45.5 mW
     - 291.7 mW
   * - Cell area
     - 449,013 um2
     - 423,192 um2
   * - Die
     - 727.68 um x 1,417.50 um
     - 3,080.72 um x 2,060.72 um
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

``runs/signoff.csv`` holds the run's recorded figures.

Own checks
----------

Run by ``make signoff`` after the top's sign-off::

   reset_xcheck: PASS no control output unknown in 4000 cycles of traffic and a memory test
   scan_shift: PASS 20 chains of cesena_ulf, 18326 flops shifted, flushed and captured
   flat_sessions: PASS 6 sessions, table in build/checks/flat_timing/summary.txt
   flat_sessions: PASS 6 sessions, table in build/checks/clock_report/summary.txt
   tm2_spacing: PASS no TopMetal2 line closer than 5.0 um to a line wider than 5.0 um over more than 50.0 um
   utilization: PASS both levels within 0.53 +- 0.01, channels at most 30.0 um

The flat sessions, both levels' final netlists with sign-off's parasitics and each partition's SPEF under all four
instances, on sign-off's cell library and reference registers::

   mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  endpoints  setup_failing  hold_failing  unannotated  result
   func   slow    0.699      0.000      0.101     0.000     47787      0              0             0            PASS
   func   fast    2.783      0.000      0.014     0.000     47787      0              0             0            PASS
   shift  slow    16.787     0.000      0.101     0.000     66566      0              0             0            PASS
   shift  fast    20.984     0.000      0.008     0.000     66566      0              0             0            PASS
   mbist  slow    0.802      0.000      0.185     0.000     50703      0              0             0            PASS
   mbist  fast    2.783      0.000      0.050     0.000     50703      0              0             0            PASS

The worst flat hold, +0.008 ns in ``shift`` at fast, is the same removal check from ``rst_sc_n`` that sign-off
names as the top's worst. ``doc/flat_timing.rst`` and ``doc/partition_budgets.rst`` were generated from this run.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlists, SPEF at two corners and the constraints of
both levels, and checked each view against its database (paths relative to the checkout)::

   check_views: PASS ulf_group: 6 of 6 views agree with build/flow/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.odb
   check_views: PASS cesena_ulf: 6 of 6 views agree with build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.odb

The top's Liberty views carry derated check arcs, 6,602 at each corner, checked against the model without
derates within 5e-6 ns.

Open at this release
--------------------

Nothing is open in ``signoff/pending``. The thinnest margin is the removal check of the slow-control reset
synchronizer from ``rst_sc_n`` in ``shift`` at fast, +0.008 ns, which the ECO's hold repair does not treat.

.. image:: images/release_1_2_cesena_ulf.png
   :width: 600

.. image:: images/release_1_2_ulf_group.png
   :width: 300
