Release 1.1
===========

Release 1.1 is the run of ``make -k -j2 signoff`` and then ``make handoff`` on a clean checkout of commit
``38b4032bc2818b6c90a596cc86a213f1c2fcf095`` with an empty build folder, on 15 cores. It is the first release
in which both levels are signed off. It adds to release 1.0 the ECO's second round on its own parasitics
(``runs/cesena_ulf_07_eco_round.rst``) and the fix of port nets in the ECO's routing. The annotated tag ``v1.1``
marks the commit that adds this record, the README, the run's generated documents and its layout pictures to that
commit, and changes nothing else.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - Start
     - 2026-12-25 16:44:05
     -
   * - ``make -k -j2 signoff``
     - ended 18:15:38
     - exit 0: both levels signed off, every own check passed, documents generated
   * - ``make handoff``
     - ended 18:16:00
     - exit 0: both levels' views written and checked against their databases

The sign-off lines::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's ``levels`` check found the partition's PASS. In the top's ECO the second round found hold at +0.051 ns
in every mode on the parasitics of the first round's routing, so it changed no cell::

   eco: 0 cells new, resized, moved or reconnected, 0 nets to route again

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group``
     - ``cesena_ulf``
   * - Setup, worst of every mode and corner
     - +0.926 ns
     - +1.002 ns
   * - Hold, worst of every mode and corner
     - +0.023 ns (``mbist``, fast)
     - +0.051 ns (``shift``, fast)
   * - Mean ``clk_word`` arrival, slow and fast
     - 1.948 and 0.843 ns
     - 3.681 and 1.660 ns
   * - Port skew of ``clk_word``, slow
     - 0.271 ns
     - 0.419 ns (at most 0.5)
   * - Clock slew at typical
     - 70.3 ps
     - 130.1 ps
   * - Static IR drop
     - 0.125%
     - 0.547%
   * - Power, sustained workload, typical
     - 45.5 mW
     - 290.4 mW
   * - Cell area
     - 449,013 um2
     - 422,142 um2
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
instances::

   mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  endpoints  setup_failing  hold_failing  unannotated  result
   func   slow    0.703      0.000      0.085     0.000     47785      0              0             0            PASS
   func   fast    2.808      0.000      0.011     0.000     47785      0              0             0            PASS
   shift  slow    15.888     0.000      0.085     0.000     66564      0              0             0            PASS
   shift  fast    20.601     0.000      0.011     0.000     66564      0              0             0            PASS
   mbist  slow    0.842      0.000      0.151     0.000     50701      0              0             0            PASS
   mbist  fast    2.815      0.000      0.026     0.000     50701      0              0             0            PASS

At this commit the flat sessions still read the kit's later cell library and count the die's port budgets from
the flat design's own mean register, both stricter than sign-off (``runs/cesena_ulf_08_view_arcs.rst``).
``doc/flat_timing.rst`` and ``doc/partition_budgets.rst`` were generated from this run.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlists, SPEF at two corners and the constraints of
both levels, and checked each view against its database (paths relative to the checkout)::

   check_views: PASS ulf_group: 6 of 6 views agree with build/flow/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.odb
   check_views: PASS cesena_ulf: 6 of 6 views agree with build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.odb

At this commit the Liberty views' check arcs carry no OCV derates, and the top's ECO holds the partitions' inputs
to 0.06 ns of extra hold uncertainty in their place.

Open at this release
--------------------

Nothing is open in ``signoff/pending``.

.. image:: images/release_1_1_cesena_ulf.png
   :width: 600

.. image:: images/release_1_1_ulf_group.png
   :width: 300
