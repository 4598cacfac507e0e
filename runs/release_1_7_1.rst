Release 1.7.1
=============

**Release 1.7.1 is not signed off.** The partition passed sign-off; the top failed ``routing``, ``drc`` and ``lvs``
on one net that the timing ECO's routing took across the Metal4 supply pins of interleaver SRAM 3 (below). Release
1.7 stays the signed-off release, and no tag was made.

Release 1.7.1 keeps the spare cells of release 1.7 at their cells and drives. Release 1.7's run upsized two of the
top's spare flops on long scan links, since the flops can be held only after the ECO's last repair, and its spare
table failed on them. Each spare flop now drives the chain's next link through a buffer of its own beside it,
``ulf_spare_NN_scan_I``, and the top carries two spare groups more, at the free ends of its middle band beside
interleaver SRAMs 1 and 5, which were 325 to 340 um from a spare. The ECO now mends a spare tie net that sign-off's
extraction reads as open (below). No function, outline or target changed, and ``ULF_ID`` still reads ``0xCE51``.
A metal-only ECO on main's base would be held against the final databases and base-layer digests of a signed-off
run of main, not release 1.7's: the scan buffers and the two groups change the base layers of both levels.

The release is one uninterrupted run of ``make -k -j2 signoff`` and then ``make handoff`` at commit ``50e518b``, in a
clean checkout with an empty build folder, on 15 cores, beside the second build below.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC), 2026-12-26 and 27
   * - Start, ``make -k -j2 signoff``
     - 23:42:58
   * - Partition's views written
     - 00:18:56
   * - Partition signed off
     - 00:31:39
   * - Top's ECO done
     - 01:11:16
   * - Top's sign-off fails; ``make -k -j2 signoff`` exits 2 with the own checks, generated documents, cell account,
       spare table and port launch not run, since they follow the top's sign-off
     - 01:41:10
   * - ``make spare-table`` on the run's build, by hand
     - 01:43

The sign-off lines::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL cesena_ulf (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, rebuilt, faults, record

The top's failures, all on ``net13362``, from the fanout buffer ``fanout13373`` above SRAM 3 to SRAM pin buffers
and ``place11857`` beside it and to the long-wire buffer ``wire13631`` below it::

   routing rules/Short/Metal4 13: VDD and net13362 at 1338.240 1677.600 um, ... and 10 more
   routing rules/Metal_Spacing/Metal4 4: VDD and net13362 at 1340.983 1667.820 um, ... and 1 more
   routing rules/Short/Metal5 1: net10379 and net13362 at 1342.100 1673.700 um
   drc rule/M4.b 3 and rule/M4.e 1 at x = 1,341 um, y = 1,668 to 1,671 um
   lvs shorts 1 shorts: VDD with net10379 with net13362

The ECO's own routing reports had warned of it: 40 router violations left after its first round and 27 after its
second, the 27 all on ``net13362``, 19 of them shorts to ``VDD``, 3 to ``VSS`` and 3 with SRAM 3 itself. The ECO only
warns about violations that it leaves. In the routed layout before the ECO, ``net13362`` ran from ``fanout13373``
above SRAM 3 to the SRAM pin buffers beside it and to ``u_group1``'s input ``mbist_data`` below it, with its antenna
diode. The ECO's first round gave ``mbist_data`` a buffer of its own, ``wire13631``, at (1,333, 1,520) um below the
SRAM, so that the net's new branch must cross the SRAM, and the router took it across on Metal4, over the SRAM's
upright supply pins. Why it chose Metal4 there, when the flow's routing crosses SRAMs on Metal5 and above, was not
found in this session; release 1.7's ECO left no violation there.

``signoff/pending`` is empty; the top's failure is not a tool's, so it has no ``tool:`` row.

The routed top of the run, with its four partitions below the interleaver band:

.. image:: images/release_1_7_1_cesena_ulf.png
   :width: 640

Attempts before this run
------------------------

Three runs of this release from a clean checkout were stopped or failed before this one:

- At ``83ab254`` (21:10), the scan buffers were movable. It was stopped at 21:17 once a side run of the top's
  placement and clock tree on a copy of release 1.7's floorplan found that global placement had pulled the scan
  buffer of ``ulf_spare_20_flop_0`` away from its flop, so that a repair buffer stood between them and the scan
  reorder step stopped (FLW-0939). In earlier side runs, a fixed buffer had stopped detailed placement once the
  resizer had sized it over a fixed neighbour (DPL-0033), and a held one had stopped the partition's hold repair on
  the flop's ``Q`` (RSZ-3009). Commit
  ``8797f05`` fixes each buffer beside its flop, leaves it unheld until the ECO's last repair, and keeps the width of
  an ``sg13g2_buf_16`` to its right free of other spares.
- At ``8797f05`` (21:18), the partition passed sign-off, and the top's ECO stopped at its first step, sign-off's
  parasitics check of the routed layout::

     fail slow_1p08V_125C: 1 of 20590 loaded nets have no or partial parasitics (unrouted or open?): ulf_spare_09_low_0

  The net, the tie ``ulf_spare_09_tie_0`` and eight inputs of its group, was routed with no router violation, and
  its wires join every pin. The flow's own extraction of the same layout gave the same graph: the tie's branch ends
  where it meets the other wires, with no junction there. Routing the net again from the same place gave the same
  wires and the same graph. Commit ``bb80f40`` has the ECO read the nets that the check names
  (``scripts/partial_nets.py``, which fails on any other failure) and move the tie of each spare tie net a few
  sites along its row.
- At ``bb80f40`` (22:28), the same net came back, as the flow is repeatable, and the tie had no free site within 10
  sites of its row (FLW-0977); the run was stopped at about 23:40 in the top's ECO. Commit ``50e518b`` moves the tie two
  sites, keeps its old place with a stand-in cell, and lets the ECO's legalizer, with every unchanged cell locked,
  find it the nearest free place. On a copy of the routed top of the run at ``8797f05``, the tie moved 6.24 um, the net was routed
  again, and the flow's extraction then joined the tie to all eight inputs.

In this run the top's ECO met the same net, and its log gives::

   partial_nets: 1 nets read as open: ulf_spare_09_low_0
   eco: moved ulf_spare_09_tie_0 by (6.24, 0.00) um, since sign-off read its net as open

and its second extraction, of the ECO's own routing, passed sign-off's parasitics check. The partition's check
named no net.

Two builds of one commit
------------------------

A second clean checkout of ``50e518b``, at a path 51 characters longer than the release's and with a 40 kB
variable in its environment (41,487 bytes), ran ``make -k flow ulf_group-views`` from 23:46:26 to 01:19:26, beside
the release. ``make compare-builds`` then compared the two builds stage by stage (DEF of every stage database,
netlists, views and GDS)::

   compare_builds: PASS 72 stages equal

All 38 stages of the partition and 34 of the top agree, up to the final GDS. The second build's top ECO met the
same open tie net, moved the same tie by the same 6.24 um, and left the same 40 and 27 router violations.

Figures
-------

Sign-off's figures. The top's are from a layout that failed sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group`` 1.7
     - ``ulf_group`` 1.7.1
     - ``cesena_ulf`` 1.7
     - ``cesena_ulf`` 1.7.1
   * - Setup, worst of every mode and corner
     - +0.458 ns
     - +0.438 ns
     - +0.504 ns
     - +0.360 ns
   * - Hold, worst of every mode and corner
     - +0.043 ns
     - +0.043 ns
     - +0.039 ns
     - +0.051 ns
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.233 ns
     - 0.196 ns
     - 0.402 ns
     - 0.361 ns
   * - Clock slew at typical (limit 150 ps)
     - 114.0 ps
     - 117.5 ps
     - 121.5 ps
     - 112.8 ps
   * - Static IR drop
     - 0.054%
     - 0.069%
     - 0.530%
     - 0.510%
   * - Power, sustained workload, typical
     - 41.3 mW
     - 41.0 mW
     - 275.2 mW
     - 273.8 mW
   * - Cell area
     - 405,058 um2
     - 405,582 um2
     - 420,743 um2
     - 420,513 um2
   * - Wire length
     - 1,436,823 um
     - 1,415,249 um
     - 1,961,426 um
     - 1,933,461 um
   * - Placed cells as sign-off counts them (with antenna diodes)
     - 19,461
     - 19,523
     - 21,601
     - 21,321
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - FAIL

The partition's setup (+0.438 against +0.458 ns) and the top's (+0.360 against +0.504 ns) are worse, and the
partition's clock slew (117.5 against 114.0 ps) and IR drop (0.069 against 0.054%). Their paths were not read in
this session, since the top failed; the layouts are new at both levels, with 46 and 56 scan buffers and, at the
top, two groups more. The flat sessions did not run.

Cells and power
---------------

Cells at synthesis and placed in the final databases (``scripts/cell_counts.py`` on the run's build), with the
spares, and the ties and scan buffers that serve them, in columns of their own.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Logic
     - Flip-flops
     - Buffers and delay cells
     - Tie cells
     - Spares
     - Spare ties and scan buffers
     - Cells
   * - ``ulf_group``
     - synthesis
     - 7,544
     - 3,761
     - 2,180
     - 2
     - 0
     - 0
     - 13,487
   * - ``ulf_group``
     - placed
     - 7,544
     - 3,761
     - 6,747
     - 770
     - 391
     - 161
     - 19,374
   * - ``cesena_ulf``
     - synthesis
     - 4,515
     - 3,282
     - 1,307
     - 10
     - 0
     - 0
     - 9,114
   * - ``cesena_ulf``
     - placed
     - 4,515
     - 3,282
     - 8,837
     - 1,525
     - 446
     - 187
     - 18,792
   * - whole design
     - placed
     -
     -
     -
     -
     - 2,010
     - 831
     - 96,288

Without the spares, ties and scan buffers, the partition places 18,822 cells (18,833 in release 1.7) and the top
18,159 (18,073), 93,447 in the whole design.

Sign-off's power on the sustained workload at typical, in mW; the top's macro power holds its SRAMs and the four
partitions at the partition's own figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock tree
     - Registers
     - Combinational
     - SRAMs
     - Partitions
     - Leakage
     - Total
   * - ``ulf_group``
     - 8.3
     - 13.8
     - 4.2
     - 14.8
     - 0.0
     - 0.006
     - 41.0
   * - ``cesena_ulf``
     - 24.7
     - 20.4
     - 8.1
     - 56.5
     - 164.2
     - 0.008
     - 273.8

Own checks
----------

None of the own checks ran in the run: ``make checks``, the generated documents, the cell account and the port
launch follow the top's sign-off, which failed. ``make spare-table`` was run on the run's build afterwards (below).
``make checks-selftest`` ran on this build afterwards, at the run's commit, and exited 0: every own check failed on
its bad input with its own message, the new ones too (the spare table on a spare flop taken off its scan buffer,
and the list of open nets on a parasitics report with another failure), up to the metal-only ECO's self-test.

Spare cells
-----------

``make spare-table`` on the run's final databases passed at both levels::

   spare_table: ulf_group: 391 spare cells, 115 ties and 46 scan buffers in 23 groups, 19374 placed cells
   spare_table: cesena_ulf: 446 spare cells, 131 ties and 56 scan buffers in 27 groups, 18792 placed cells
   spare_table: cesena_ulf: revision 1 (0x1)
   spare_table: PASS ulf_group cesena_ulf at eco/6_final

Every spare and tie is fixed and ``dont_touch`` and keeps its cell, every spare flop is an ``sg13g2_sdfrbpq_1`` on
the ungated tree of its clock, on its domain's synchronized reset and on a chain, and each reaches its scan buffer
from its ``Q``. All 102 scan buffers kept ``sg13g2_buf_2``. Spares alone are 2.02% of the partition's placed cells
and 2.37% of the top's; with their ties and scan buffers, 2.85% and 3.37%.

.. list-table:: Reach, the largest Manhattan distance from a row site to a spare of the type
   :header-rows: 1

   * - Type
     - Partition, count
     - Top, count
     - Reach, partition
     - Reach, top above the partitions
   * - ``inv``
     - 46
     - 52
     - 231 um
     - 259 um
   * - ``nand2``
     - 69
     - 78
     - 230 um
     - 259 um
   * - ``nor2``
     - 69
     - 78
     - 228 um
     - 257 um
   * - ``a21oi``
     - 46
     - 52
     - 231 um
     - 257 um
   * - ``o21ai``
     - 46
     - 52
     - 238 um
     - 261 um
   * - ``xor2``
     - 23
     - 26
     - 231 um
     - 263 um
   * - ``mux2``
     - 23
     - 26
     - 235 um
     - 270 um
   * - ``buf``
     - 23
     - 26
     - 233 um
     - 263 um
   * - ``flop``
     - 46
     - 56
     - 227 um
     - 264 um

Every site of the partition, and every site of the top above the partitions, now lies within the 279 um that the
weakest spare, ``sg13g2_o21ai_1``, drives at slow (325 to 340 um at the top in release 1.7). The top's rows in the
channels between the partitions and along the south edge, which hold only repeaters, still lie up to 1,716 um from
a spare. Chains of spare flops: 10, 14, 12 and 10 on the partition's chains 0 to 3, and 14, 18, 8 and 16 at the
top's.

Clock power of the spare flops, from sign-off's power of each instance on the sustained workload at typical, with
the load of their clock pins (2.94 fF each at 1.2 V and 133.33 MHz) added: 0.30 mW in each partition (46 flops) and
0.35 mW at the top (56 flops), 1.54 mW for the whole design. The scan buffers switch only in shift and read 0.0 mW.

.. image:: images/release_1_7_1_ulf_group_spares.png
   :width: 320

.. image:: images/release_1_7_1_cesena_ulf_spares.png
   :width: 640

Base layers
-----------

``make base-digest`` on the final GDS of each level: a SHA-256 over the shapes of every layer ahead of Metal1 in the
kit's layer properties, and over the placements of the cells that hold them. A metal-only change must keep it.

.. list-table::
   :header-rows: 1

   * - Level
     - Digest of the base layers
   * - ``ulf_group``
     - ``e3ddbac1f2967c1546ec68b1cc2b3972dbf8fce7968f151826e6a2e862dfcecb``
   * - ``cesena_ulf``
     - ``ee35962f891b4e877e82bc8b14d05fdfafe0d53ed197d4265ba24c2129835f91``

Both differ from release 1.7's, since the scan buffers, the two new groups and the new placements changed the base
layers.

Metal-only ECO, trial
---------------------

The trial of release 1.7 was repeated on this release's base: a scratch copy of the release checkout whose only
change is the revision, set to 0x2 in the RTL, with a copy of the release's build. ``make revision-edits`` wrote
the same four edits as for release 1.7 (two pins moved between the ID ties of bits 0 and 1, and their other
outputs freed), and ``make cesena_ulf-metal-eco`` found 577 spare cells and ties, changed 4 pins on 4 nets, and
added, removed, resized and moved no cell. Its routing did not close::

   metal_eco: 12 violations left after the first route
   metal_eco: nets_changed=4 nets_rerouted=51 router_violations=23 antenna_violations=0 unrouted_nets=0
   [ERROR FLW-0983] The ECO's routing left 23 router violations, 0 antenna violations and 0 unrouted nets.

All 23 violations are on ``net13362``, none of the four changed nets: 21 shorts to ``VDD`` and ``VSS`` on Metal4
and 2 spacing violations, between x = 1,336 and 1,348 um and y = 1,647 and 1,681 um, over interleaver SRAM 3. The
start database, the run's final top, already carried that net's shorts (above), and the stage routed it again as a
net near its work, with the same result. The stage refuses such a result and writes no final database or GDS, so
sign-off's ``frozen``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``equiv``, ``rtl`` and ``slack`` could not run
on it: each stopped on the missing database. Release 1.7's trial routed clean with the same four edits. Main's RTL keeps revision 0x1.

What failed or was left open
----------------------------

- The top failed sign-off's ``routing``, ``drc`` and ``lvs`` on ``net13362`` after the ECO's routing (above). The
  ECO's routing left 27 violations on that net and only warned. Not done: finding why the router crossed SRAM 3 on
  Metal4 there, making the ECO fail on router violations that it leaves, and a run after a fix.
- The metal-only ECO's trial on this run's top stopped on the same net, which its routing took up again (above).
- The own checks, the flat sessions, the cell account, the generated documents and the port launch did not run on
  this build; ``make spare-table`` and ``make checks-selftest`` ran by hand and passed.
- ``make handoff`` ran after the failed sign-off; its result is not part of this record.
- ``make check-view-setup-inputs`` stays a known miss, outside ``make checks`` (README, known limits); not run on
  this build.
