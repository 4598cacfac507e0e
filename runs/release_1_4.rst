Release 1.4
===========

Release 1.4 is release 1.3's design, each level in its real context, with the partition's views giving each input
its own transition limit and the partition's clock as the top now delivers it. It changes no function, outline or
target. It is one uninterrupted run of ``make -k -j2 signoff`` and then ``make handoff`` at commit ``4db2478``, in a
clean checkout with an empty build folder, on 15 cores. Both levels are signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC), 2026-12-26
   * - Start, ``make -k -j2 signoff``
     - 04:21:23
   * - Partition's views written
     - 04:56:09
   * - Partition signed off
     - 05:08:59
   * - Top's ECO done
     - 05:31:28
   * - Top signed off
     - 05:50:38
   * - Own checks, generated documents, cell account, port launch; ``make -k -j2 signoff`` exits 0
     - 06:05:31
   * - ``make handoff`` exits 0
     - 06:19:49

The sign-off lines::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` is empty.

What changed from release 1.3
-----------------------------

Release 1.3 signed off the partition, and failed the top on one partition input's transition at fast
(``u_group1/mbist_sram_en``, 0.1686 ns against 0.16 ns; ``runs/release_1_3.rst``). Three changes, all in commit
``4db2478``:

* Each input of the partition's views carries its own ``max_transition``: 95% of the smaller of the rising and
  falling transitions that the partition's constraints give at that pin (``sg13g2_buf_4`` into 0.30 pF, and the
  pin's own net). The views of release 1.3 gave every data input the falling transition at a pin with no net of its
  own (0.39, 0.24 and 0.16 ns). The limits now run from 0.374 to 0.880 ns at slow and from 0.155 to 0.354 ns at
  fast; ``mbist_sram_en``, whose net inside the partition carries 0.08 pF, has 0.195 ns at fast. The 5% covers
  sign-off's fast extraction, which gave the inputs up to 3.6% less transition than the flow's, from which the
  views are written.
* The top's ECO buffers a partition input whose transition passes 60% of its limit at slow or at fast, each
  corner against that corner's limit. It compared the worst transition over the corners with 60% of the slow
  limit, so a long wire that kept its transition at fast passed the fast limit.
* The views are written with the ``clk_word`` transition that release 1.3's top delivered at its fastest partition
  pin (0.039, 0.025 and 0.017 ns at slow, typical and fast), where they used release 1.0's (0.168, 0.114 and
  0.078 ns). A faster clock gives the partition's outputs 23 ps earlier at fast, the case of hold at the top.

The partition's flow, layout and sign-off are those of release 1.3: its final DEF and netlist, and every base-stage
database, are the same files, and its sign-off figures are equal to the last digit. Only its views changed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group`` 1.2
     - ``ulf_group`` 1.4
     - ``cesena_ulf`` 1.2
     - ``cesena_ulf`` 1.3
     - ``cesena_ulf`` 1.4
   * - Setup, worst of every mode and corner
     - +0.926 ns
     - +0.625 ns
     - +0.900 ns
     - +0.340 ns
     - +0.553 ns
   * - Hold, worst of every mode and corner
     - +0.023 ns
     - +0.041 ns
     - +0.008 ns (removal)
     - +0.052 ns
     - +0.051 ns (removal +0.052)
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.271 ns
     - 0.235 ns
     - 0.434 ns
     - 0.408 ns
     - 0.367 ns
   * - Mean ``clk_word`` arrival, slow
     - 1.948 ns
     - 2.285 ns
     - 3.719 ns
     - 3.944 ns
     - 3.851 ns
   * - Clock slew at typical (limit 150 ps)
     - 70.3 ps
     - 135.0 ps
     - 125.3 ps
     - 120.5 ps
     - 131.3 ps
   * - Worst partition input transition at fast, and its limit
     - 
     - 
     - 
     - 0.1686 of 0.16 ns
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
     - 271.0 mW
     - 271.2 mW
   * - Cell area
     - 449,013 um2
     - 401,097 um2
     - 423,192 um2
     - 408,959 um2
     - 409,383 um2
   * - Wire length
     - 1,340,548 um
     - 1,419,503 um
     - 1,881,956 um
     - 1,890,478 um
     - 1,882,904 um
   * - Placed cells as sign-off counts them (with antenna diodes)
     - 21,646
     - 19,142
     - 22,649
     - 20,750
     - 20,793
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - FAIL, electrical (one pin)
     - PASS

The partition's column is release 1.3's as well. Lower than in release 1.2, with their causes:

* Partition setup, +0.625 against +0.926 ns. Each input carries 0.30 pF of top wire behind its driver, and the
  worst paths start at inputs (``cfg_low_priority[1]``).
* Top setup, +0.553 against +0.900 ns. The worst path now runs from the die's ``scan_in[6]`` to
  ``u_group0/scan_in[2]`` in ``func`` at slow, a test input with 3.0 ns of external delay after its reference
  register (4.04 ns), then 2.27 ns through the buffers that placement put on the 1.2 mm net (an ``sg13g2_buf_2``
  into 0.22 pF with 0.71 ns of transition). The flow repairs setup to a margin of 0.3 ns and the ECO to 0.2 ns, so
  a path with more than that stays as placed. In release 1.3 the worst was the memory-test data broadcast
  (+0.340 ns); that path has more than +0.553 ns in this layout.
* Partition clock slew, 135.0 against 70.3 ps: the ``sg13g2_buf_8`` tree of release 1.3, for 5.1 mW less clock
  power.
* The top's clock slew rose from 120.5 to 131.3 ps against release 1.3, on another tree of the same settings (see
  the repeatability section).

The top's hold stays at +0.051 ns (shift, fast), and its thinnest removal check is the word reset synchronizer from
``rst_word_n`` in ``shift`` at fast, +0.052 ns.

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
     - 1.2
     - placed
     - 7,544
     - 3,761
     - 6,934
     - 3,274
     - 21,513
   * - ``ulf_group``
     - 1.3 and 1.4
     - synthesis
     - 7,544
     - 3,761
     - 2,180
     - 2
     - 13,487
   * - ``ulf_group``
     - 1.3 and 1.4
     - placed
     - 7,544
     - 3,761
     - 6,973
     - 762
     - 19,040
   * - ``cesena_ulf``
     - 1.2
     - placed
     - 4,479
     - 3,282
     - 8,703
     - 3,169
     - 19,633
   * - ``cesena_ulf``
     - 1.3
     - placed
     - 4,479
     - 3,282
     - 8,492
     - 1,522
     - 17,775
   * - ``cesena_ulf``
     - 1.4
     - synthesis
     - 4,479
     - 3,282
     - 1,331
     - 2
     - 9,094
   * - ``cesena_ulf``
     - 1.4
     - placed
     - 4,479
     - 3,282
     - 8,524
     - 1,520
     - 17,805
   * - whole design
     - 1.2, 1.3, 1.4
     - synthesis
     - 
     - 
     - 
     - 
     - 63,042
   * - whole design
     - 1.2, 1.3, 1.4
     - placed
     - 
     - 
     - 
     - 
     - 105,685, 93,935, 93,965

By source at the top (``make cell-account``, release 1.3 against 1.4): hold buffers 325 to 386 (221 after the tree,
93 at global route, 72 in the ECO, of which 45 in ``shift``); buffers beside partition pins 21 to 15; fanout, slew,
capacitance and wire buffers 2,933 to 2,903; SRAM pin buffers 933 to 943; clock tree 1,503 cells in both; tie cells
1,522 to 1,520. The 61 more hold buffers follow the views' earlier partition outputs; the flat sessions' hold out of
the partitions rose from +0.002 to +0.017 ns with them. 38.0% of the top's flip-flops and 86.8% of a partition's are
clocked through a clock gate.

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
     - 1.3 and 1.4
     - 7.9
     - 13.4
     - 4.6
     - 14.8
     - 0.0
     - 0.006
     - 40.6
   * - ``cesena_ulf``
     - 1.3
     - 24.6
     - 20.0
     - 7.4
     - 56.5
     - 162.5
     - 0.007
     - 271.0
   * - ``cesena_ulf``
     - 1.4
     - 24.8
     - 20.1
     - 7.3
     - 56.5
     - 162.5
     - 0.007
     - 271.2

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
   func   slow    0.567      0.000      0.206     0.000     47823      0              0             0            PASS
   func   fast    2.700      0.000      0.017     0.000     47823      0              0             0            PASS
   shift  slow    15.032     0.000      0.206     0.000     66602      0              0             0            PASS
   shift  fast    20.555     0.000      0.017     0.000     66602      0              0             0            PASS
   mbist  slow    0.814      0.000      0.219     0.000     50735      0              0             0            PASS
   mbist  fast    2.700      0.000      0.049     0.000     50735      0              0             0            PASS

``doc/flat_timing.rst`` and ``doc/partition_budgets.rst`` were generated from this run. ``make port-launch`` on this
layout gives the top's earliest launch at fast 0.090 ns after the partition's reference register at the channel
inputs, 0.086 ns at the registered inputs and 0.193 ns at the test inputs, so the channel inputs' -0.03 ns leaves
0.12 ns.

The partition pins of the routed top (``scripts/partition_context.tcl``, ``func``): ``clk_word`` transition 0.039
to 0.043 ns at slow and 0.017 to 0.020 ns at fast, arrival 1.687 to 1.912 ns at slow; the other inputs' transition
median 0.060 ns, 99th percentile 0.209 ns at slow, and 0.024 and 0.089 ns at fast.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlists, SPEF at two corners and the constraints of
both levels, and checked each view against its database (paths relative to the checkout)::

   check_views: PASS ulf_group: 6 of 6 views agree with build/flow/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.odb
   check_views: PASS cesena_ulf: 6 of 6 views agree with build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.odb

Repeatability
-------------

The partition repeats: a second build of commit ``4db2478`` in another checkout of the same path length gave the
same base-stage databases, the same final DEF and netlist and the same views, byte for byte (the SPEF and GDS
differ only in their dates).

The top's clock tree step orders some choices by memory address (``runs/cesena_ulf_09_repeatable_tree.rst``), so
the second build ran with one environment variable of 20 kB more, which changed that step's result in record 09.
It did here too: synthesis, floorplan and placement gave the same databases, and the tree step another. The top's
figures over the two builds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Second build
   * - Setup, worst
     - +0.553 ns
     - +0.516 ns
   * - Hold, worst
     - +0.0511 ns
     - +0.0514 ns
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.367 ns
     - 0.361 ns
   * - Clock slew at typical (limit 150 ps)
     - 131.3 ps
     - 188.1 ps, one pin over
   * - Wire length
     - 1,882,904 um
     - 1,876,921 um
   * - Placed cells as sign-off counts them
     - 20,793
     - 20,786
   * - ECO, first round: partition inputs buffered, clock pins buffered
     - 9, 5
     - 10, 4
   * - Flat setup / hold, worst
     - +0.567 / +0.017 ns
     - +0.528 / +0.023 ns

The second build's top fails sign-off on clock slew: ``u_merge.row[49]``, the far sink of a leaf net with 0.23 pF
of wire, read 0.194 ns at slow before the ECO, under the ECO's bound of 0.2 ns for a clock pin of its own, and
0.232 ns at slow once the ECO had routed the net again, 188 ps at typical. On such a net the typical transition is
about 80% of the slow one, so the bound did not hold the sign-off limit. (The second build's sign-off also failed
``levels``, ``lvs``, ``record`` and counted no power for the partitions, because its partition's sign-off folder was
copied from the release run, whose GDS dates differ; that is the experiment's doing.) Commit ``c38ccb0`` bounds
the pins at 0.15 ns at slow and checks them again in the ECO's second round. So release 1.4 is signed off, but its
commit does not rebuild to a signed-off top in every environment.

The second build's top ECO was then run again at ``c38ccb0`` on the same routed layout (the steps of make's ``eco``
stage, by hand), with the partition's own sign-off run in that checkout. The ECO gave 9 register clock pins a buffer
of their own, and its second round none; both levels are SIGNOFF PASS (29 and 30 passed), with the top's clock slew
at typical 99.0 ps, setup +0.512 ns, hold +0.052 ns, port skew 0.358 ns and 20,783 placed cells; the flat sessions
pass with setup +0.524 ns and hold +0.023 ns.

Open at this release
--------------------

Not done: smaller clock buffers at the top, the cause of the 110 register-to-register hold buffers of the
partition's global route, and the cause of release 1.3's slower memory-test data broadcast.

.. image:: images/release_1_4_cesena_ulf.png
   :width: 600

The partition's layout picture is release 1.3's (``images/release_1_3_ulf_group.png``), the same layout.
