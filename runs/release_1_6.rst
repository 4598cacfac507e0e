Release 1.6
===========

Release 1.6 writes the partition's timing views from sign-off's extraction of each corner (commit ``42f54e7``),
after release 1.5's views, written from the flow's typical extraction at every corner, were found to give the
partition outputs 26 ps late at fast (``runs/cesena_ulf_11_view_extraction.rst``). Since the views changed, the top
was laid out again from its floorplan. The top's ECO resizes, in its second round, the drivers of transitions over
80% of their limit (commit ``9fb655f``). It changes no function, outline or target. It is one uninterrupted run of
``make -k -j2 signoff`` and then ``make handoff`` at commit ``9fb655f``, in a clean checkout with an empty build
folder, on 15 cores, beside other runs for part of its time. Both levels are signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC), 2026-12-26
   * - Start, ``make -k -j2 signoff``
     - 12:30:40
   * - Partition's views written
     - 13:12:17
   * - Partition signed off
     - 13:26:58
   * - Top's ECO done
     - 13:51:02
   * - Top signed off
     - 14:08:23
   * - Own checks, generated documents, cell account, port launch; ``make -k -j2 signoff`` exits 0
     - 14:26:23
   * - ``make handoff`` exits 0
     - 14:41:13

The sign-off lines::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` is empty.

The first run of this release
-----------------------------

A first run at commit ``42f54e7`` (views from sign-off's extraction, no second-round resizing), from a clean
checkout at 10:47, signed off the partition and failed the top's ``electrical`` check at one pin:
``u_interleaver.g_sram[3].u_sram.u_macro/A_BIST_MEN`` read 1.0 ns at slow against its limit of 0.595 ns, and
0.584 ns against 0.476 ns at typical. The ECO's first round had repaired a transition of 0.60 ns there with
``repair_design``, which put an ``sg13g2_buf_1`` (``wire13338``) beside the driver, ``u_bist_collar.bist_a_men[0]``,
to drive that pin and a scan data input 400 um and 550 um away: the session times the routed layout on
sign-off's parasitics, and the buffer's new net had none, so it looked light. Routed, the net held 0.118 pF. A
second build of that commit's top with a 40 kB larger environment, and so another clock tree, failed at the same
pin (0.884 ns).

Commit ``9fb655f`` adds ``flow/cesena_ulf/slew_drivers.tcl`` to the ECO's second round, which reads sign-off's
extraction of the first round's routing: the driver of every pin over 80% of its transition limit is resized to
the smallest cell of its function that brings it within, with no buffer added. In this run it resized 9 of 12
such drivers, ``wire13338`` to ``sg13g2_buf_4`` (0.27 ns at the SRAM pin); the other three have no larger cell and
stay within their limits. The partition's flow did not change, and its databases are release 1.5's layout.

What the run repeats
--------------------

The partition's base-stage databases, its ECO's final DEF and netlist and its views are those of the first run,
which read the same layout as release 1.5 (the same base databases, DEF and netlist; the ECO's database and GDS
differ only in bytes that name the run). The top's databases up to its routed layout before the ECO are the first
run's files, clock tree included: both checkouts had paths of one length and the same environment. The first
run's build with this commit's ECO and sign-off run again by hand gave this release's top figures to the last
digit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group`` 1.5
     - ``ulf_group`` 1.6
     - ``cesena_ulf`` 1.5
     - ``cesena_ulf`` 1.6
   * - Setup, worst of every mode and corner
     - +0.625 ns
     - +0.625 ns
     - +0.551 ns
     - +0.828 ns
   * - Hold, worst of every mode and corner
     - +0.041 ns
     - +0.041 ns
     - +0.051 ns (removal +0.053)
     - +0.053 ns (``shift``, fast)
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.235 ns
     - 0.235 ns
     - 0.367 ns
     - 0.379 ns
   * - Clock slew at typical (limit 150 ps)
     - 135.0 ps
     - 135.0 ps
     - 97.4 ps
     - 113.6 ps
   * - Worst partition input transition at fast, and its limit
     - 
     - 
     - 0.089 of 0.157 ns
     - 0.093 of 0.156 ns (``u_group0/scan_in[3]``)
   * - Static IR drop
     - 0.064%
     - 0.064%
     - 0.528%
     - 0.547%
   * - Power, sustained workload, typical
     - 40.6 mW
     - 40.6 mW
     - 271.3 mW
     - 270.9 mW
   * - Cell area
     - 401,097 um2
     - 401,097 um2
     - 409,494 um2
     - 409,510 um2
   * - Wire length
     - 1,419,503 um
     - 1,419,503 um
     - 1,882,843 um
     - 1,909,454 um
   * - Placed cells as sign-off counts them (with antenna diodes)
     - 19,142
     - 19,142
     - 20,798
     - 20,789
   * - Flat sessions, worst setup and hold
     - 
     - 
     - +0.565 and +0.017 ns (+0.028 on the merged SPEF)
     - +0.828 and +0.053 ns
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS

The top's worst setup path now runs between its own registers, from ``u_sequencer.kind_valid[2]`` to
``g_lane[1].u_lane.payload[16]`` in ``func`` at slow (+0.828 ns); release 1.5's worst, the test input
``scan_in[6]`` into ``u_group0/scan_in[2]``, is no longer the worst on this placement. The thinnest hold check is
``u_reg_port_word.acknowledge_data[6]`` to ``u_reg_port_sc.reg_rdata[6]`` in ``shift`` at fast (+0.053 ns); in
``func`` at fast it is +0.054 ns. The flat sessions read the same worst setup and hold as the top's sign-off
through the views, to the picosecond.

Lower than in release 1.2, with their causes (as in release 1.5): the partition's setup (+0.625 against
+0.926 ns), since each input carries 0.30 pF of top wire behind its driver; the top's setup (+0.828 against
+0.900 ns), since the flow repairs setup to a margin of 0.3 ns and the ECO to 0.2 ns; the partition's clock slew
(135.0 against 70.3 ps), from the ``sg13g2_buf_8`` tree of release 1.3. The top's IR drop rose from 0.528% to
0.547% of its 2.0% share on the new placement.

Views against flat
------------------

``make check-view-hold`` on this run: the partition's fast view against the flat design at the 1,172 top endpoints
behind partition outputs, hold in ``func`` at fast::

   view less flat, ns: median -0.0007, lowest -0.0077, highest +0.0002; 0 above +0.005
   view_hold: PASS 1172 endpoints, the view at most +0.0002 ns above flat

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
     - 1.3 to 1.6
     - placed
     - 7,544
     - 3,761
     - 6,973
     - 762
     - 19,040
   * - ``cesena_ulf``
     - 1.5
     - placed
     - 4,479
     - 3,282
     - 8,529
     - 1,520
     - 17,810
   * - ``cesena_ulf``
     - 1.6
     - placed
     - 4,479
     - 3,282
     - 8,582
     - 1,515
     - 17,858
   * - whole design
     - 1.6
     - synthesis
     - 
     - 
     - 
     - 
     - 63,042
   * - whole design
     - 1.6
     - placed
     - 
     - 
     - 
     - 
     - 94,018

By source at the top (``make cell-account``), release 1.5 against 1.6: long-wire buffers 314 to 373, slew buffers
49 to 66, placement buffers 2,536 to 2,551, clock tree buffers 1,173 to 1,161, SRAM pin buffers 943 to 930, hold
buffers 387 to 375, partition pin buffers of the ECO 15 to 9, register clock pins with a buffer of their own 9 to
0, tie cells 1,520 to 1,515. The second round's 9 resized cells change no count.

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
     - 1.3 to 1.6
     - 7.9
     - 13.4
     - 4.6
     - 14.8
     - 0.0
     - 0.006
     - 40.6
   * - ``cesena_ulf``
     - 1.5
     - 24.8
     - 20.2
     - 7.3
     - 56.5
     - 162.5
     - 0.007
     - 271.3
   * - ``cesena_ulf``
     - 1.6
     - 24.4
     - 20.1
     - 7.5
     - 56.5
     - 162.5
     - 0.007
     - 270.9

Own checks
----------

Run by ``make signoff`` after both sign-offs, all PASS::

   reset_xcheck: PASS no control output unknown in 4000 cycles of traffic and a memory test
   scan_chains: PASS 4 chains, 3761 flops
   scan_chains: PASS 20 chains, 18326 flops
   scan_shift: PASS 20 chains of cesena_ulf, 18326 flops shifted, flushed and captured
   check-merge-spef: PASS
   flat_sessions: PASS 6 sessions, table in build/checks/flat_timing/summary.txt
   view_hold: PASS 1172 endpoints, the view at most +0.0002 ns above flat, table in build/checks/view_hold/summary.txt
   clock_report: PASS 6 sessions, table in build/checks/clock_report/summary.txt
   tm2_spacing: PASS no TopMetal2 line closer than 5.0 um to a line wider than 5.0 um over more than 50.0 um
   utilization: PASS both levels within 0.53 +- 0.01, channels at most 30.0 um
   cell_account: PASS 2 levels accounted, every cell of a known source
   launch: PASS func fast
   launch: PASS shift fast
   launch: PASS mbist fast

The flat sessions, on one SPEF merged from both levels' (``scripts/merge_spef.py``)::

   mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  endpoints  setup_failing  hold_failing  unannotated  result
   func   slow    0.828      0.000      0.206     0.000     47779      0              0             0            PASS
   func   fast    2.679      0.000      0.054     0.000     47779      0              0             0            PASS
   shift  slow    14.926     0.000      0.206     0.000     66558      0              0             0            PASS
   shift  fast    20.453     0.000      0.053     0.000     66558      0              0             0            PASS
   mbist  slow    0.828      0.000      0.220     0.000     50691      0              0             0            PASS
   mbist  fast    2.679      0.000      0.054     0.000     50691      0              0             0            PASS

``doc/flat_timing.rst`` and ``doc/partition_budgets.rst`` were generated from this run. ``make port-launch``, now
on the merged SPEF, gives the top's earliest launch at fast 0.112 ns after the partition's reference register at
the channel inputs, 0.095 ns at the registered inputs and 0.197 ns at the test inputs, so the channel inputs'
-0.03 ns leaves 0.14 ns.

``make checks-selftest``, run on this build after the hand-off (14:42-14:55), saw every own check fail on its bad
input, the three new ones among them: the flat sessions with each corner's partition SPEF broken (4 unannotated
drivers), ``check-view-hold`` with the typical view in place of the fast one (1,172 endpoints over, up to
+0.654 ns) and ``write_view.tcl`` without an extraction (FLW-0997). ``make check-merge-spef`` ran inside ``make
checks`` and sees its own failure on other capacitance units each time. After the release, its case files moved
from committed SPEF files into ``tests/cases/merge_spef_case.py``, which writes them at run time and holds the
expected merge; the merge it checks is the same file, and ``checks-selftest`` now runs it with a wrong expected
capacitance, which fails.

Hand-off
--------

``make handoff`` wrote GDS, LEF, Liberty at three corners, netlists, SPEF at two corners and the constraints of
both levels, and checked each view against its database (paths relative to the checkout). The top's Liberty views
are now written from sign-off's extraction of their corner::

   check_views: PASS ulf_group: 6 of 6 views agree with build/flow/ulf_group/results/ihp-sg13g2/ulf_group/eco/6_final.odb
   check_views: PASS cesena_ulf: 6 of 6 views agree with build/flow/cesena_ulf/results/ihp-sg13g2/cesena_ulf/eco/6_final.odb

Repeatability
-------------

A second build of this release's top, from this run's partition, in a checkout of the same commit at a path of the
same length and with a 40 kB larger environment, got another clock tree (the placed databases are the same files,
the tree step's are not). Its ECO and sign-off were run at commit ``9fb655f``, the sign-off with the layout and
timing groups only (parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, placement, macros,
grid, routing, antenna), all of which passed, then the flat sessions and ``check-view-hold``, which passed:

.. list-table::
   :header-rows: 1

   * - Top figure
     - This run
     - Second build
   * - Setup, worst
     - +0.828 ns
     - +0.914 ns
   * - Hold, worst
     - +0.053 ns
     - +0.050 ns
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.379 ns
     - 0.371 ns
   * - Clock slew at typical
     - 113.6 ps
     - 83.5 ps
   * - Wire length
     - 1,909,454 um
     - 1,896,166 um
   * - Flat setup and hold, worst
     - +0.828 and +0.053 ns
     - +0.914 and +0.044 ns
   * - Views against flat, hold at fast, highest
     - +0.0002 ns
     - +0.0003 ns

Release 1.5's flow gave one more top of its own in this session: its top built again from release 1.5's partition
with a 5 kB larger environment got another tree and passed the same timing groups, with setup +0.771 ns, hold
+0.050 ns, port skew 0.362 ns and clock slew 111.4 ps; its ``power``, ``ir``, ``drc``, ``lvs``, ``levels`` and
``record`` checks stopped for want of the partition's sign-off report, which that build did not have.

Open at this release
--------------------

Not done: smaller clock buffers at the top, the cause of the 110 register-to-register hold buffers of the
partition's global route, and the cause of release 1.3's slower memory-test data broadcast. The buffers that the
ECO's second round adds at partition pins and register clock pins, and its hold buffers, have no parasitics until
sign-off extracts them; sign-off is the check on them.

.. image:: images/release_1_6_cesena_ulf.png
   :width: 600

The partition's layout picture, written again from this run's partition database, is byte for byte release 1.3's
(``images/release_1_3_ulf_group.png``).
