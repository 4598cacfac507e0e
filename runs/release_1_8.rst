Release 1.8
===========

Release 1.8 mends three RTL defects and lays both levels out again. A memory test stopped after its last March
operation no longer raises ``mbist_done``, a test stopped within its first four cycles no longer lets the
partitions' derandomizer SRAMs work next to the rise of ``BIST_EN``, and a lone head's wait counts cycles of
``clk_word`` from its hit's arrival, so that bunch resets neither hold it nor hasten it (commits ``07a4477`` and
``696eb16``, specification sections "Readout arbiter", "Memory test collar" and "Memory test controller", design
review row R4). Three bench runs, ``mbist_stop``, ``mbist_pulse`` and ``bunch_wait``, fail on the RTL before the mend
and pass after it. The partition gains one 8-bit register a channel and a cycle counter, and its starting
utilization at the frozen outline rose from 0.529 to 0.536. ``ULF_ID`` still reads ``0xCE51``.

The layout was laid out once from a clean checkout with an empty build folder, and the top's ECO ran twice.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC), 2026-12-27
   * - Start, ``make -k -j2 flow ulf_group-views`` at ``696eb16``
     - 09:56:15
   * - Partition routed; the same build handed to ``make -k -j2 signoff`` at ``df4d01e``, which adds the bench runs
       and documents and changes no flow input
     - 10:39:23
   * - Partition's views written
     - 11:10:52
   * - Partition signed off
     - 11:38
   * - Top routed, 2 router violations left on two receive FIFO clock nets over interleaver SRAM 1
     - 12:10:26
   * - Top's ECO stops with FLW-0977; ``make -k -j2 signoff`` exits 2
     - 12:43:11
   * - Top's ECO again at ``e94cc52`` with Metal4 obstructions over the SRAMs, stopped by hand in its routing
     - 13:02 to 13:25
   * - Top's ECO again at ``ca325b3`` on a copy of the build (below)
     - 13:24:51
   * - Top signed off
     - 14:46
   * - Own checks, generated documents, cell account, spare table, port launch; ``make`` exits 0
     - 15:12:16
   * - ``make handoff`` exits 0, 6 of 6 views of each level checked against its database
     - 15:31:31

The partition's sign-off line::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

First top ECO
-------------

The top's routing ended with 2 router violations, shorts on Metal5 between two receive FIFO clock nets of
partition 0 and the supply straps over interleaver SRAM 1. The ECO then split or rebuilt 851 nets, and its
routing stopped on its own new check::

   eco: 77 violations left after the first route
   eco: 5 nets taken up, 0 of them created again
   eco: 177 router violations left
   [ERROR FLW-0977] The ECO's routing left 177 router violations, on 10 nets.

Of the 177, 128 lay on Metal4, 39 on Metal5 and 7 on TopMetal1, all over interleaver SRAM 3 between x = 1,405 and
1,445 um. The nets were ``net13546`` and ``net13547``, from two long-wire buffers that the ECO's repair put at
(1,307, 1,512) and (1,283, 1,478) um below the SRAM band, to the receive FIFO of partition 1 above it, and five
clock nets of that FIFO, whose leaf buffers the ECO had delayed. In the routed layout before the ECO no signal
wire lies on Metal4 inside an SRAM: the flow's routing crosses the SRAM band in the channels between the SRAMs.
The region adjustment that keeps Metal4 over the SRAMs out of the ECO's global routing did not keep the detailed
router out of the gaps between the SRAMs' Metal4 supply pins. The second build (below) stopped on the same 177
violations.

Three trials of the ECO's routing step alone, on copies of the run's database before that step:

.. list-table::
   :header-rows: 1

   * - Trial
     - Passes
     - Metal4 obstruction inside the SRAMs
     - Violations after the first route
   * - Run as built
     - 12
     - no
     - 77
   * - A
     - 12
     - yes
     - 63, with shorts to the obstruction itself
   * - B (the top's ECO at ``e94cc52``, stopped)
     - 64
     - yes
     - 18 after 20 passes, falling slowly
   * - C
     - 64
     - no
     - 0, reached at pass 36

Trial C's settings went into commit ``ca325b3``: the top's ECO routes with the 64 passes of the flow's own routing,
and the obstructions were dropped. The partition's ECO keeps 12 passes, and the ECO's procedures are again those
that the partition's ECO ran with, so the signed-off partition is what a build of ``ca325b3`` makes.

Second top ECO and sign-off
---------------------------

The release checkout's build was copied with the top's ECO left out, and the top's ECO and sign-off ran again at
``ca325b3`` with ``make -o <build>/flow/ulf_group/stamps/views.done -o signoff-group -k -j2 SIGNOFF_CORES=10
signoff``, which keeps the signed-off partition and its sign-off as they are. ``SIGNOFF_CORES`` only runs more of
sign-off's checks side by side. The ECO mended the spare tie net ``ulf_spare_09_low_0``, which sign-off's extraction
read as open, as in release 1.7.1, and its routing ended clean in both rounds::

   eco: 0 violations left after the first route
   eco: 0 router violations left
   ...
   eco: 0 violations left after the first route
   eco: 0 router violations left

The first round took 38 passes. The top's sign-off line::

   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group`` 1.7
     - ``ulf_group`` 1.8
     - ``cesena_ulf`` 1.7
     - ``cesena_ulf`` 1.8
   * - Setup, worst of every mode and corner
     - +0.458 ns
     - +0.606 ns
     - +0.504 ns
     - +0.328 ns
   * - Hold, worst of every mode and corner
     - +0.043 ns
     - +0.049 ns
     - +0.039 ns
     - +0.052 ns
   * - Port skew of ``clk_word``, func at slow
     - 0.233 ns
     - 0.251 ns
     - 0.402 ns
     - 0.431 ns
   * - Clock slew at typical
     - 114.0 ps
     - 108.8 ps
     - 121.5 ps
     - 88.0 ps
   * - Static IR drop
     - 0.054%
     - 0.056%
     - 0.530%
     - 0.536%
   * - Power, sustained workload at typical
     - 41.3 mW
     - 41.8 mW
     - 275.2 mW
     - 278.1 mW
   * - Cells placed (spares and their ties and scan buffers)
     - 19,339 (506)
     - 19,435 (552)
     - 18,606 (533)
     - 18,809 (633)
   * - Standard-cell area
     - 405,058 um2
     - 413,801 um2
     - 420,743 um2
     - 423,788 um2

The top's worst setup path sits at +0.328 ns in func and mbist at slow, against +0.068 ns before its ECO.

.. image:: images/release_1_8_cesena_ulf.png
   :width: 600
   :alt: Release 1.8's routed top, the four partitions below the two rows of interleaver SRAMs

.. image:: images/release_1_8_ulf_group.png
   :width: 300
   :alt: Release 1.8's routed partition, the two derandomizer SRAMs at the north corners

Second build
------------

A second clean checkout, at a path 51 characters longer and with a 40 kB environment, ran ``make -k -j2 flow
ulf_group-views`` at ``696eb16`` beside the release. Its top ECO stopped on the same 177 violations. Its checkout
then moved to ``ca325b3`` and its top ECO ran again with ``make -o <build>/flow/ulf_group/stamps/views.done
cesena_ulf-eco``. ``make compare-builds`` on the two builds::

   compare_builds: PASS 72 stages equal

Own checks
----------

The own checks ran in the same ``make`` after the top's sign-off, on the release build, and passed::

   reset_xcheck: PASS no control output unknown in 4000 cycles of traffic and a memory test
   scan_shift: PASS 20 chains of cesena_ulf, 19130 flops shifted, flushed and captured
   flat_sessions: PASS 6 sessions, table in build/checks/flat_timing/summary.txt
   view_hold: PASS 1172 endpoints, the view at most +0.0000 ns above flat
   view_setup: PASS 1172 endpoints, the view at most +0.0117 ns above flat
   clock_report: PASS 6 sessions
   tm2_spacing: PASS no TopMetal2 line closer than 5.0 um to a line wider than 5.0 um over more than 50.0 um
   utilization: PASS both levels within 0.53 +- 0.01, channels at most 30.0 um
   cell_account: PASS 2 levels accounted, every cell of a known source
   spare_table: PASS ulf_group cesena_ulf at eco/6_final
   launch: PASS func fast
   launch: PASS shift fast
   launch: PASS mbist fast

Flat timing (``doc/flat_timing.rst``, generated by the run): setup +0.257 ns in func at slow, from ``scan_in[7]`` to
the scan flop ``u_derandomizer.rd_data[48]`` of ``u_group0``, and hold +0.052 ns. Utilization at the floorplan:
partition 0.5360, top 0.5365, channels 30.00 um. Cells placed: partition 19,435, top 18,809, whole design 96,549
(93,708 without spares, their ties and scan buffers).

Not run or not finished
-----------------------

- ``make checks-selftest`` was not run on this build; CI runs the checks that it holds.
- The metal-only ECO was not tried on release 1.8's layout.
- ``make check-view-setup-inputs``, a known miss since release 1.6, was not run.
- The survivor ``request_seen`` of the partition's collar (``doc/verification.rst``) stands without the run that
  would catch it.
