Release 1.5
===========

Release 1.5 is release 1.4 with the top's ECO bounding register clock pins at 0.15 ns at slow in both of its rounds
(commit ``c38ccb0``), after a second build of release 1.4's commit failed the top's clock slew limit at one pin
(``runs/release_1_4.rst``). It changes no function, outline or target. It is one uninterrupted run of
``make -k -j2 signoff`` and then ``make handoff`` at commit ``c38ccb0``, in a clean checkout with an empty build
folder, on 15 cores, beside other runs for part of its time. Both levels are signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC), 2026-12-26
   * - Start, ``make -k -j2 signoff``
     - 07:26:15
   * - Partition's views written
     - 08:11:43
   * - Partition signed off
     - 08:28:10
   * - Top's ECO done
     - 08:51:01
   * - Top signed off
     - 09:07:57
   * - Own checks, generated documents, cell account, port launch; ``make -k -j2 signoff`` exits 0
     - 09:24:54
   * - ``make handoff`` exits 0
     - 09:39:05

The sign-off lines::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` is empty.

What the run repeats
--------------------

The partition is release 1.4's: its base-stage databases, final DEF and netlist and its views are the same files,
and its sign-off figures are equal to the last digit. The top's databases up to its routed layout before the ECO
(``base/6_final.odb``) are release 1.4's files too, clock tree included, since the checkout path had the same
length and the environment the same size. Only the top's ECO differs: its first round gave 9 register clock pins
a buffer of their own, where release 1.4's bound of 0.2 ns gave 5, and its second round none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group`` 1.2
     - ``ulf_group`` 1.5
     - ``cesena_ulf`` 1.2
     - ``cesena_ulf`` 1.4
     - ``cesena_ulf`` 1.5
   * - Setup, worst of every mode and corner
     - +0.926 ns
     - +0.625 ns
     - +0.900 ns
     - +0.553 ns
     - +0.551 ns
   * - Hold, worst of every mode and corner
     - +0.023 ns
     - +0.041 ns
     - +0.008 ns (removal)
     - +0.051 ns
     - +0.051 ns (removal +0.053)
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.271 ns
     - 0.235 ns
     - 0.434 ns
     - 0.367 ns
     - 0.367 ns
   * - Clock slew at typical (limit 150 ps)
     - 70.3 ps
     - 135.0 ps
     - 125.3 ps
     - 131.3 ps
     - 97.4 ps
   * - Worst partition input transition at fast, and its limit
     - 
     - 
     - 
     - 0.089 of 0.157 ns
     - 0.089 of 0.157 ns
   * - Static IR drop
     - 0.125%
     - 0.064%
     - 0.534%
     - 0.528%
     - 0.528%
   * - Power, sustained workload, typical
     - 45.5 mW
     - 40.6 mW
     - 291.7 mW
     - 271.2 mW
     - 271.3 mW
   * - Cell area
     - 449,013 um2
     - 401,097 um2
     - 423,192 um2
     - 409,383 um2
     - 409,494 um2
   * - Wire length
     - 1,340,548 um
     - 1,419,503 um
     - 1,881,956 um
     - 1,882,904 um
     - 1,882,843 um
   * - Placed cells as sign-off counts them (with antenna diodes)
     - 21,646
     - 19,142
     - 22,649
     - 20,793
     - 20,798
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

Lower than in release 1.2, with their causes (the same as in release 1.4):

* Partition setup, +0.625 against +0.926 ns. Each input carries 0.30 pF of top wire behind its driver, and the
  worst paths start at inputs (``cfg_low_priority[1]``).
* Top setup, +0.551 against +0.900 ns. The worst path runs from the die's ``scan_in[6]`` to ``u_group0/scan_in[2]``
  in ``func`` at slow: 3.0 ns of external delay after its reference register, then the buffers that placement put
  on the 1.2 mm net. The flow repairs setup to a margin of 0.3 ns and the ECO to 0.2 ns, so a path with more than
  that stays as placed.
* Partition clock slew, 135.0 against 70.3 ps: the ``sg13g2_buf_8`` tree of release 1.3, for 5.1 mW less clock
  power.

The top's thinnest removal check is the word reset synchronizer from ``rst_word_n`` in ``shift`` at fast,
+0.053 ns.

Cells
-----

.. list-table:: Cells at synthesis and placed (``scripts/cell_counts.py`` definitions)
   :header-rows: 1

   * - Level
     - Release
     - Stage
     - Logic
     - Flip-flops
     - Buffers and delay cells
     - Tie cells
     - Cells
   * - ``ulf_group``
     - 1.3 to 1.5
     - synthesis
     - 7,544
     - 3,761
     - 2,180
     - 2
     - 13,487
   * - ``ulf_group``
     - 1.3 to 1.5
     - placed
     - 7,544
     - 3,761
     - 6,973
     - 762
     - 19,040
   * - ``cesena_ulf``
     - 1.3 to 1.5
     - synthesis
     - 4,479
     - 3,282
     - 1,331
     - 2
     - 9,094
   * - ``cesena_ulf``
     - 1.5
     - placed
     - 4,479
     - 3,282
     - 8,529
     - 1,520
     - 17,810
   * - whole design
     - 1.5
     - synthesis
     - 
     - 
     - 
     - 
     - 63,042
   * - whole design
     - 1.5
     - placed
     - 
     - 
     - 
     - 
     - 93,970

By source at the top (``make cell-account``), release 1.4 against 1.5: clock pins with a buffer of their own 5 to
9, hold buffers 386 to 387; every other source is unchanged. 38.0% of the top's flip-flops and 86.8% of a
partition's are clocked through a clock gate.

Power
-----

.. list-table:: Sign-off's power on the sustained workload at typical, mW
   :header-rows: 1

   * - Level
     - Release
     - Clock tree
     - Registers
     - Combinational
     - SRAMs
     - Partitions
     - Leakage
     - Total
   * - ``ulf_group``
     - 1.3 to 1.5
     - 7.9
     - 13.4
     - 4.6
     - 14.8
     - 0.0
     - 0.006
     - 40.6
   * - ``cesena_ulf``
     - 1.4
     - 24.8
     - 20.1
     - 7.3
     - 56.5
     - 162.5
     - 0.007
     - 271.2
   * - ``cesena_ulf``
     - 1.5
     - 24.8
     - 20.2
     - 7.3
     - 56.5
     - 162.5
     - 0.007
     - 271.3

Own checks
----------

Run by ``make signoff`` after both sign-offs, all PASS::

   reset_xcheck: PASS no control output unknown in 4000 cycles of traffic and a memory test
   scan_chains: PASS 4 chains, 3761 flops
   scan_chains: PASS 20 chains, 18326 flops
   scan_shift: PASS 20 chains of cesena_ulf, 18326 flops shifted, flushed and captured
   flat_sessions: PASS 6 sessions, table in build/checks/flat_timing/summary.txt
   clock_report: PASS 6 sessions, table in build/checks/clock_report/summary.txt
   tm2_spacing: PASS no TopMetal2 line closer than 5.0 um to a line wider than 5.0 um over more than 50.0 um
   utilization: PASS both levels within 0.53 +- 0.01, channels at most 30.0 um
   cell_account: PASS 2 levels accounted, every cell of a known source
   launch: PASS func fast
   launch: PASS shift fast
   launch: PASS mbist fast

The flat sessions::

   mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  endpoints  setup_failing  hold_failing  unannotated  result
   func   slow    0.565      0.000      0.206     0.000     47823      0              0             0            PASS
   func   fast    2.700      0.000      0.017     0.000     47823      0              0             0            PASS
   shift  slow    15.033     0.000      0.206     0.000     66602      0              0             0            PASS
   shift  fast    20.555     0.000      0.017     0.000     66602      0              0             0            PASS
   mbist  slow    0.812      0.000      0.219     0.000     50735      0              0             0            PASS
   mbist  fast    2.700      0.000      0.048     0.000     50735      0              0             0            PASS

``doc/flat_timing.rst`` and ``doc/partition_budgets.rst`` were generated from this run. ``make port-launch`` gives
the top's earliest launch at fast 0.090 ns after the partition's reference register at the channel inputs,
0.086 ns at the registered inputs and 0.192 ns at the test inputs, so the channel inputs' -0.03 ns leaves 0.12 ns.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlists, SPEF at two corners and the constraints of
both levels, and checked each view against its database (paths relative to the checkout)::

   check_views: PASS ulf_group: 6 of 6 views agree with build/flow/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.odb
   check_views: PASS cesena_ulf: 6 of 6 views agree with build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.odb

Repeatability
-------------

Two builds of one commit on this machine repeat where the checkout path has the same length and the environment
the same size (this run against release 1.4, up to the ECO). With a larger environment the top's clock tree step
gives another tree (``runs/cesena_ulf_09_repeatable_tree.rst``). Such a build of release 1.4's layout, with this
commit's ECO, is signed off at both levels, with the top's clock slew at 99.0 ps, setup +0.512 ns, hold +0.052 ns,
port skew 0.358 ns and 20,783 placed cells (``runs/release_1_4.rst``). Over the three top layouts signed off at this
ECO or release 1.4's, setup runs from +0.512 to +0.553 ns, hold from +0.051 to +0.052 ns and port skew from 0.358 to
0.367 ns. No clean build of this commit with a larger environment was made.

Open at this release
--------------------

Not done: smaller clock buffers at the top, the cause of the 110 register-to-register hold buffers of the
partition's global route, and the cause of release 1.3's slower memory-test data broadcast.

.. image:: images/release_1_5_cesena_ulf.png
   :width: 600

The partition's layout picture is release 1.3's (``images/release_1_3_ulf_group.png``), the same layout.
