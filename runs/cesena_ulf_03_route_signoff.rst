Top 03: routing and the first sign-off
======================================

The top was built again from the floorplan on the routed partition's views, with the clock tree of run 02. Global
routing had no overflow, with the gaps between the north-row SRAMs kept free of cells. Before it,
``flow/cesena_ulf/partition_diodes.tcl`` put an ``sg13g2_antennanp`` beside each partition input and beside each gate
that a partition output drives (3,126 diodes), since the partition's abstract states no antenna areas. Detailed
routing took 10 minutes on 6 threads and ended clean, and the flow's antenna repair added 9 more diodes::

   Total          1281201        264581           20.65%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first sign-off run stopped in ``equiv`` and ``crossings``, because the trunk and tap buffers carried the names
of the nets that they drive, and Yosys refuses a cell and a wire of one name in the final netlist::

   ERROR: Cannot add cell `\clock_partition_tap_0' because a signal with the same name was already created

The nets now take the buffer's name with ``_output`` appended, and the tree, routing and final stages were run again.
The whole sign-off then took 21 minutes (``signoff run signoff/cesena_ulf.toml -j 6 --record``)::

   SIGNOFF FAIL cesena_ulf (not signed off): 24 passed; failed: gatesim, crossings, slack, clocks, electrical, levels

drc, lvs, routing, antenna, grid, ir, power, placement, macros, equiv, rtl, mutants and goals passed. The static
drop is 0.51% against the top's 2.0%, fed only at the ends of the TopMetal2 straps on the west and east die edges.
The failures and their causes:

* ``slack``: setup -0.974 ns at slow in ``func`` and ``mbist`` on the register file's read path, and hold -0.014 ns
  at fast in ``shift`` on a path from a slow-control register that only test mode times on ``clk_word``.
* ``electrical``: 54 slew and 9 capacitance misses at slow, on nets whose routed wires came out longer than the
  flow's estimates, and the SRAMs' BIST inputs at typical.
* ``clocks``: the lane-0 output registers are clocked 0.89 ns ahead of the mean (port skew limit 0.5 ns). The balance
  of run 02 aims tap means, and their tap also carries gated registers, which come later. Five clock pins have a slew
  of 196 ps at typical (limit 150 ps).
* ``crossings``: ``scan_out[2]`` reads a slow-control register, because the stitcher ended chain 2 on the 47
  slow-control flops. ``flow/cesena_ulf/place_scan.tcl`` now moves them to the chain's far turn, which the floorplan
  check passed on the placed database; the layout is not yet rebuilt from placement. The reset into the partitions'
  ``rst_word_n`` pins is no flip-flop to the check, so the configuration now names those pins under scheme
  ``other``, since each partition releases the reset through its own synchronizer.
* ``gatesim``: the bench failed from random starts on both netlists alike (loss counters of channel 3), which is
  not the layout's doing. The bench has since been changed to pulse both resets at power-up, and gatesim was not run
  again. ``levels`` waits for the partition's own run.

The flat sessions (``scripts/flat_sessions.py timing`` on both levels' netlists and sign-off parasitics, given
explicitly, since the script looks for ``slow.spef`` and ``fast.spef`` where sign-off writes
``slow_1p08V_125C.spef``) agree with sign-off within 0.13 ns:

=====  ======  =========  =========  ========  ========  ======
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Result
=====  ======  =========  =========  ========  ========  ======
func   slow    -1.102     -5.605     0.087     0.000     FAIL
func   fast    2.628      0.000      -0.032    -0.177    FAIL
shift  slow    15.614     0.000      0.021     0.000     PASS
shift  fast    20.603     0.000      -0.040    -0.215    FAIL
mbist  slow    -1.102     -5.605     0.106     0.000     FAIL
mbist  fast    2.626      0.000      -0.033    -0.183    FAIL
=====  ======  =========  =========  ========  ========  ======

The fast hold misses are inside ``u_group0`` (ingest channel 15, -0.032 ns), at ``u_mbist.second_op`` (-0.030 ns)
and on the shift path above.

=========================================  =========================
Figure                                     Flow's ``6_final``
=========================================  =========================
Worst setup slack, sign-off (ns)           -0.974 (func, slow)
Worst hold slack, sign-off (ns)            -0.014 (shift, fast)
Global route overflow                      0
Router violations, DRC markers             0, 0
Clock latency at the registers, slow (ns)  4.044 (fast 1.753)
Port skew, slow (ns)                       0.885
IR drop (%, limit 2.0)                     0.51
Power (mW)                                 279.9
Cell area (um2)                            400,625
=========================================  =========================

.. image:: images/cesena_ulf_6_final.png

Not checked: TopMetal2 spacing on this GDS and the strict antenna deck of the closing notes, which take longer than
the time left in this run.
