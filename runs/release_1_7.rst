Release 1.7
===========

Release 1.7 puts spare cells into the base layers of both levels and takes the low four bits of ``ULF_ID`` from
four metal-programmable ID cells beside the register file, so that a logic fix after tape-out needs metal masks only.
Every flow step now runs at a fixed path with a fixed environment (``scripts/fixed_run.sh``), and two clean builds of
the release's commit from two checkout paths and environments of different size gave equal databases at every stage
of both levels. The partition's global route keeps its clock nets off Metal2, which removed the detour behind its
register-to-register hold buffers (``runs/ulf_group_08_global_route_hold.rst``). The top's ECO checks typical at the
partition inputs and re-checks the nets into each cell that it upsizes (``runs/cesena_ulf_12_eco_resize_checks.rst``).
No function, outline or target changed, and ``ULF_ID`` still reads ``0xCE51``.

The release is one uninterrupted run of ``make -k -j2 signoff`` and then ``make handoff`` at commit ``4cd1c8e``, in a
clean checkout with an empty build folder, on 15 cores, beside the second build below.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC), 2026-12-26
   * - Start, ``make -k -j2 signoff``
     - 17:13:23
   * - Partition's views written
     - about 17:55
   * - Partition signed off
     - about 18:10
   * - Top's ECO done
     - 19:00:22
   * - Top signed off
     - about 19:19
   * - Own checks, generated documents, cell account, spare table, port launch; ``make -k -j2 signoff`` exits 2
       (the flat sessions, the cell account and the spare table failed, below)
     - 19:44:24
   * - ``make handoff`` exits 0, 6 of 6 views of each level checked against its database
     - 20:01:53

The sign-off lines::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` is empty.

The routed top of the release, with its four partitions below the interleaver band:

.. image:: images/release_1_7_cesena_ulf.png
   :width: 640

Two builds of one commit
------------------------

A second clean checkout of ``4cd1c8e``, at a path 34 characters longer than the release's and with its build folder
at another path, ran ``make -k flow ulf_group-views`` from 17:13:25 to 19:00:11, with a 40 kB variable added to
its environment (41,413 bytes against about 1,400 for the release). ``make compare-builds`` then wrote the DEF of
every stage database of both builds and compared them, with netlists, views and GDS::

   compare_builds: comparing 72 stages, 4 at once
   ...
   cesena_ulf  base/4_1_cts.odb               same
   ...
   cesena_ulf  eco/6_final.gds                same
   compare_builds: PASS 72 stages equal

All 38 stages of the partition and 34 of the top agree, from the synthesized netlist to the final GDS. Byte for byte,
every database and netlist is the same file in both builds but ``5_1_grt.odb`` of each level, whose DEF is the same,
and the GDS files, which carry the time they were written. Up to release 1.6 the top's tree step gave another tree
in another checkout or environment (``runs/cesena_ulf_09_repeatable_tree.rst``). The second build ran beside the
release on the same machine, so a different machine, user or tool installation was not tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group`` 1.6
     - ``ulf_group`` 1.7
     - ``cesena_ulf`` 1.6
     - ``cesena_ulf`` 1.7
   * - Setup, worst of every mode and corner
     - +0.625 ns
     - +0.458 ns
     - +0.828 ns
     - +0.504 ns
   * - Hold, worst of every mode and corner
     - +0.041 ns
     - +0.043 ns
     - +0.053 ns
     - +0.039 ns (``func``, fast)
   * - Port skew of ``clk_word`` in ``func``, slow
     - 0.235 ns
     - 0.233 ns
     - 0.379 ns
     - 0.402 ns
   * - Clock slew at typical (limit 150 ps)
     - 135.0 ps
     - 114.0 ps
     - 113.6 ps
     - 121.5 ps
   * - Static IR drop
     - 0.064%
     - 0.054%
     - 0.547%
     - 0.530%
   * - Power, sustained workload, typical
     - 40.6 mW
     - 41.3 mW
     - 270.9 mW
     - 275.2 mW
   * - Cell area
     - 401,097 um2
     - 405,058 um2
     - 409,510 um2
     - 420,743 um2
   * - Wire length
     - 1,419,503 um
     - 1,436,823 um
     - 1,909,454 um
     - 1,961,426 um
   * - Placed cells as sign-off counts them (with antenna diodes)
     - 19,142
     - 19,461
     - 20,789
     - 21,601
   * - Flat sessions, worst setup and hold
     - 
     - 
     - +0.828 and +0.053 ns
     - +0.504 and +0.039 ns (after the fix below)
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS

Worse than release 1.6, with their causes:

- The partition's setup (+0.458 against +0.625 ns) is an input path, ``bunch_count[1]`` into ``bunch[1]`` in
  ``func`` at slow, through a hold delay cell (``sg13g2_dlygate4sd3_1``, 1.13 ns at slow) that the input's hold
  budget against the partition's reference register needs. The partition was laid out again, with the spares and a
  new clock tree, and the cell took more delay on this placement. Release 1.6's worst path started at an input too.
- The top's setup (+0.504 against +0.828 ns) is the memory-test data broadcast from ``u_bist_collar.expected[0]``
  to ``A_BIST_DIN[31]`` of interleaver SRAM 6 in ``func`` and ``mbist`` at slow, the path that was the worst in
  release 1.3 (+0.340 ns). Its fanout tree came out as a chain of 14 buffers on this placement.
- The top's hold (+0.039 against +0.053 ns) is at a FIFO entry behind ``u_group2``'s output in ``func`` at fast. The
  ECO repairs hold to 0.05 ns, and the hold buffers of its second round have no parasitics until sign-off extracts
  them.
- The top's port skew (0.402 against 0.379 ns of 0.5) and clock slew (121.5 against 113.6 ps of 150) come from its
  new clock tree, built with 52 more sinks (the spare flops) under the fixed environment.
- Power rose by 0.7 mW in the partition and 4.3 mW at the top, 2.7 mW of it the four partitions, with the spare
  flops' clock power below and the new trees and placements.

Cells and power
---------------

Cells at synthesis and placed in the final databases (``scripts/cell_counts.py``), with the spares and their ties
in columns of their own. The top's tie cells at synthesis are the eight ID cells and two others.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Logic
     - Flip-flops
     - Buffers and delay cells
     - Tie cells
     - Spares
     - Spare ties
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
     - 6,758
     - 770
     - 391
     - 115
     - 19,339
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
     - 8,738
     - 1,538
     - 412
     - 121
     - 18,606
   * - whole design
     - placed
     - 
     - 
     - 
     - 
     - 1,976
     - 581
     - 95,962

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
     - 8.4
     - 13.8
     - 4.4
     - 14.8
     - 0.0
     - 0.006
     - 41.3
   * - ``cesena_ulf``
     - 25.6
     - 20.2
     - 7.8
     - 56.5
     - 165.2
     - 0.008
     - 275.2

Own checks
----------

In the run's ``make checks``, ``make cell-account`` and ``make spare-table``: the four-state reset simulation, the
scan shift of all 20 chains (18,562 flops, spare flops among them), ``check-view-hold``, ``check-view-setup``, the
clock report, the TopMetal2 spacing and the utilization passed. The flat sessions and the cell account failed and
passed after a fix (below), and the spare table failed (below).

``check-view-setup``, new in this release, at the 1,172 top endpoints behind the partition outputs::

   view less flat, ns: median +0.0019, lowest -0.0001, highest +0.0190; 0 above +0.020
   worst setup: view +1.6816, flat +1.6766

The highest gap is again at ``scan_out[7]`` (13 ps on release 1.6), 1 ps under the check's tolerance of 20 ps.
``check-view-hold`` gave view less flat from -10.7 to 0.0 ps, with worst hold +0.0388 ns through the view and
+0.0391 ns flat.

Spare cells
-----------

``make spare-table`` on the final databases. Spare cells, as a share of each level's placed cells (fill, decap,
diodes, taps and macros left out):

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Their tie cells
     - Placed cells
     - Spares, share
   * - ``ulf_group``
     - 23
     - 391
     - 115
     - 19,339
     - 2.02%
   * - ``cesena_ulf``
     - 24, and 4 slow-control flops
     - 412
     - 121
     - 18,606
     - 2.21%

.. list-table:: Spare types, counts and reach (the largest Manhattan distance from a row site to a spare of the type)
   :header-rows: 1

   * - Type
     - Cell
     - Partition
     - Top
     - Reach, partition
     - Reach, top above the partitions
   * - ``inv``
     - ``sg13g2_inv_2``
     - 46
     - 48
     - 231 um
     - 332 um
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 69
     - 72
     - 230 um
     - 332 um
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 69
     - 72
     - 228 um
     - 328 um
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 46
     - 48
     - 231 um
     - 331 um
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 46
     - 48
     - 238 um
     - 330 um
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 23
     - 24
     - 231 um
     - 340 um
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 23
     - 24
     - 235 um
     - 338 um
   * - ``buf``
     - ``sg13g2_buf_4``
     - 23
     - 24
     - 233 um
     - 335 um
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 46
     - 52
     - 224 um
     - 325 um

The weakest spare, ``sg13g2_o21ai_1``, drives 279 um of wire within 80% of the transition limit at slow. The
partition's grid keeps every site within that. At the top the worst sites above the partitions lie beside the SRAMs
at the die's west and east edges (x = 40 and 3,040 um, y = 1,620 um), 325 to 340 um from a spare, and the top's rows
in the channels between the partitions and along the south edge, which hold only repeaters, lie up to 1,715 um from
one. A fix there needs a group's ``buf`` on the way.

Each spare flop is a ``sg13g2_sdfrbpq_1`` on a leaf of the ungated word clock tree (at the top four on the
slow-control clock's tree), reset by its domain's synchronized reset, with its scan enable on ``scan_en`` and its
scan input on one of the level's chains. The table of every flop's clock leaf, chain, position and reset is
``build/checks/spare_table/spare_table.rst`` of the run. Chains of spare flops in the partition: 10, 15, 11 and 10 on
chains 0 to 3.

``make spare-table`` fails at the top, on two spare flops that the resizer upsized before the ECO holds them::

   spare_table: ERROR cesena_ulf: ulf_spare_18_flop_1 is sg13g2_sdfrbpq_2, not sg13g2_sdfrbpq_1
   spare_table: ERROR cesena_ulf: ulf_spare_20_flop_0 is sg13g2_sdfrbpq_2, not sg13g2_sdfrbpq_1
   spare_table: cesena_ulf: revision 1 (0x1)
   spare_table: FAIL 2 problems, the first cesena_ulf: ulf_spare_18_flop_1 is sg13g2_sdfrbpq_2, not sg13g2_sdfrbpq_1

``ulf_spare_20_flop_0`` is the first flop of the top's chain 0, behind ``scan_in[0]``, and was upsized in the repair
after the tree; ``ulf_spare_18_flop_1`` was upsized at global route. Every other check of the table passed: every
spare fixed and ``dont_touch``, every spare flop on the ungated tree of its clock, on its domain's synchronized
reset and on a chain, and the four revision bits read 0x1 from one tie output each.

Clock power of the spare flops, from sign-off's power of each instance on the sustained workload at typical, with
the load of their clock pins (2.94 fF each at 1.2 V and 133.33 MHz) added: 0.30 mW in each partition (46 flops) and
0.34 mW at the top (52 flops), 1.54 mW for the whole design, 0.56% of its power.

.. image:: images/release_1_7_ulf_group_spares.png
   :width: 320

.. image:: images/release_1_7_cesena_ulf_spares.png
   :width: 640

Sign-off's ``structure`` check passed at both levels with no ``[[allow]]`` entry: with the spares and the ID cells
in place it found no unlisted constant output or unread input. ``equiv``, ``rtl`` and ``gatesim`` passed at both
levels, and so did the scan shift of all chains, spare flops included.

Other items of this release
---------------------------

- The partition's global route added 25 hold buffers, against 161 in release 1.6, with its clock nets kept on Metal3
  to Metal5 (``runs/ulf_group_08_global_route_hold.rst``).
- The top ECO's second round checked the partition inputs at typical as well as slow and fast, and buffered 3 of
  them; its transition repair resized 10 of 12 drivers over 80% of a load's limit and held none smaller for the
  nets into them (``runs/cesena_ulf_12_eco_resize_checks.rst``).

Base layers
-----------

``make base-digest`` on the final GDS of each level: a SHA-256 over the shapes of every layer ahead of Metal1 in the
kit's layer properties, and over the placements of the cells that hold them. A metal-only change must keep it.

.. list-table::
   :header-rows: 1

   * - Level
     - Digest of the base layers
   * - ``ulf_group``
     - ``4d3bbaf8683cc5928e80ae9f8751f7d5ac22d53889577ab4e8a3a35681e80a62``
   * - ``cesena_ulf``
     - ``6a837f43a3f26ba738d4ce98fc01506672528da187c11167a07ee08a4696028d``

Metal-only ECO, trial
---------------------

A scratch copy of this release's top whose only change is the revision, set to 0x2 in the RTL, was made with the
metal-only ECO stage on a copy of the release's build (``doc/metal_eco.rst``). Its first try stopped before any
change: the edit generator read bit 0 on both of its tie outputs (FLW-0987), because synthesis leaves the unused tie
of each pair on a net of its own with no load. With the stage reading a tie output as joined only where its net has
a load, and the edits freeing the other output's unloaded net (commit on main after this release), the generated
edits were::

   disconnect u_register_file.g_revision\[0\].u_id.u_low/L_LO
   move u_register_file.g_revision\[0\].u_id.u_high/L_HI u_register_file.g_revision\[0\].u_id.u_low/L_LO
   disconnect u_register_file.g_revision\[1\].u_id.u_high/L_HI
   move u_register_file.g_revision\[1\].u_id.u_low/L_LO u_register_file.g_revision\[1\].u_id.u_high/L_HI

The stage changed 4 pins on 4 nets, added, removed, resized and moved no cell, and rerouted 49 nets with no router
or antenna violation. ``signoff run signoff/cesena_ulf_metal_eco.toml --only frozen,routing,antenna,drc,lvs`` with
``[frozen]`` keeping ``base_layers``, ``pins`` and ``outline`` against this release's final database::

   PASS  antenna      1 of 1 items passed, 19 s
   PASS  frozen       3 of 3 items passed, 58 s
   PASS  routing      6 of 6 items passed, 161 s
   PASS  lvs          11 of 11 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1064 s
   SIGNOFF PARTIAL cesena_ulf_metal_eco (not signed off): 5 passed; ...

``frozen`` found 0 changes to the base layers, pins and outline. Its figures give cells_added 0, cells_moved 0,
cells_resized 0, cells_removed 2 and nets_rerouted 67. The two removed cells are the ID ties whose outputs the edits
left open, ``g_revision[0].u_id.u_high`` and ``g_revision[1].u_id.u_low``: both are still in the trial's DEF and
netlist at their places, with no pin joined, and the DEF lists the same 62,371 cells as the release's. The stage
counts 49 rerouted nets where sign-off counts 67; the difference was not traced. The trial's netlist reads
revision 0x2 from ``u_low`` of bit 0 and ``u_high`` of bit 1. ``scripts/base_digest.py`` on the trial's GDS gave
the release's digest of the top's base layers (``6a837f43...``). The trial took from 19:06 to 19:30, 6 minutes of it
the ECO stage and 18 minutes sign-off's DRC. No cell moved, so the trial's layout picture is the release's.

Main's RTL keeps revision 0x1. Not run on the trial: timing, ``equiv`` and ``rtl`` against the changed RTL.

What failed or was left open
----------------------------

- ``make spare-table`` fails at the top: ``ulf_spare_18_flop_1`` and ``ulf_spare_20_flop_0`` were upsized to ``sg13g2_sdfrbpq_2`` by the resizer on long
  scan links before the ECO marks the spare flops ``dont_touch``. They are held only then because a held flop
  stopped the top's repair after the tree with RSZ-3006 in the first build with spares. The partition's 46 spare
  flops kept their cell. The fix that was considered, a buffer of each spare flop's own on its scan output, needs the
  scan stitching and reordering to follow it, and was not made.
- The first attempt at this release, at ``bfc24ce`` (16:28), was stopped at 17:12, while the partition's sign-off
  ran and the top was at global placement, after the spare table found on an earlier build that antenna repair had
  set a spare flop to PLACED. Commit
  ``d49baf9`` fixes the spare and ID cells again after each antenna repair, and this run started from a clean
  checkout again.
- The flat sessions failed in the run, each on 4 unannotated drivers: the unused tie of each ID pair but bit 0's,
  whose nets have no load and so no parasitics from sign-off's extraction. Commit ``e4abb73`` leaves drivers of nets
  without loads out of the count, as outputs without a net were already, and commit ``98756db`` narrows that to
  nets with no other pin, hierarchical pins included, so that a partition output stays counted. On this run's build
  the six sessions then passed with either commit, with worst setup +0.504 ns and hold +0.039 ns, as sign-off gives
  through the views::

     mode   corner  setup_wns  setup_tns  hold_wns  hold_tns  endpoints  setup_failing  hold_failing  unannotated  result
     func   slow    0.504      0.000      0.219     0.000     48420      0              0             0            PASS
     func   fast    2.817      0.000      0.039     0.000     48420      0              0             0            PASS
     shift  slow    14.900     0.000      0.219     0.000     67463      0              0             0            PASS
     shift  fast    20.366     0.000      0.039     0.000     67463      0              0             0            PASS
     mbist  slow    0.504      0.000      0.221     0.000     51324      0              0             0            PASS
     mbist  fast    2.817      0.000      0.049     0.000     51324      0              0             0            PASS

  The generated ``doc/flat_timing.rst`` was written from these sessions, not from the run's.
- The cell account failed in the run on 391 cells of no known source in the partition, the spares. Commit
  ``cd285f8`` gives spares and their ties a source of their own, and the account then passed on this run's build.
- The metal-only ECO trial's first try failed before any change (FLW-0987), as above. The stage's fix is on main
  after the release commit; the release's flow does not run the stage.
- ``make check-view-setup-inputs``, the comparison of setup at the partition inputs through the slow view against
  flat, is a known miss that stays out of ``make checks`` (README, known limits). Run on this build after the
  release: ``FAIL 1951 partition input pins have more setup slack through the view than flat by over 0.02 ns,
  highest +1.8223 at u_group1/rst_word_n`` (median +0.0297 ns; worst setup +1.0389 through the view, +0.9786 flat).
- ``make checks-selftest`` on this run's build, at commit ``8f0fbe1``: every own check failed on its bad input,
  the new ones too (view setup, base digest, build comparison, spare table), up to the last line, the metal-only
  ECO's self-test. That self-test stopped on ODB-0370 (a held tie in its renamed copy), since it was written on
  release 1.6's top, which had no spares. Commit ``2636507`` makes it run on a top with spares, and it then refused
  every bad edit with its own message on this build.
- Not done: a second build on another machine or as another user; timing, ``equiv`` and ``rtl`` of the trial ECO.
