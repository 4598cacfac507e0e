Release 1.9
===========

Release 1.9 lays both levels out again with antenna diodes at the hardened blocks' pins. Release 1.8's top GDS had
one net over the antenna limit when counted with the partitions' and SRAMs' own wire and gates and with a diode or
driver counted only from the layer that joins it: ``hold13378/A``, a hold buffer that the top's ECO had put on the
partition output ``group_fail[0]`` after the diodes were placed, at a ratio of 964 on Metal4 against 200. Sign-off's
``antenna`` check, which reads check_antennas on the routed database, passed it. The flow now puts a diode just
outside the macro at every partition input and at every SRAM input that no tie cell drives, and beside every gate
that a partition output drives, and again at the start of each ECO route for the gates that the ECO's repair
added, each diode marked with the pin that it guards (``flow/common/macro_diodes.tcl``, commits ``7eba97a``,
``6a45aeb`` and ``107eac7``). ``make check-antenna`` runs the kit's antenna deck, made stricter at run time, on each
final GDS (``scripts/strict_antenna.py``, commit ``a0c54bf``). The RTL is release 1.8's.

A partition that starts from reset with five credits passed every test. The partition bench ``ulf_group_tb``
(commit ``d57cb42``) checks the credit loop at the partition's own pins, fails on that fault in all three of its
runs, and runs in CI and as an extra bench of the partition's sign-off.

The layout ran from a clean checkout with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC), 2026-12-27 and 28
   * - Start, ``make -k -j2 flow`` at ``107eac7``
     - 22:55
   * - Partition's ECO again at ``70411d5``, after ``d57cb42`` had changed the partition's sign-off
       configuration, an input of the partition's ECO and views (below)
     - 23:58
   * - Partition's views written; top from its floorplan
     - 00:27
   * - Partition signed off, ``make signoff-group`` started at ``70411d5`` with the pending row and README lines
       of ``f789e70`` not yet committed
     - 00:58
   * - Top routed, 0 router violations
     - 01:08
   * - Top's first ECO stopped by hand with 3 shorts left (below)
     - 02:08
   * - Top's ECO again at ``18c441c``, its steps run one by one as the stage's recipe gives them
     - 02:09
   * - Top's ECO ends
     - 02:43
   * - Top signed off
     - 03:18

The partition's ECO ran a second time because a ``make`` started for the partition's sign-off saw
its configuration changed and emptied the partition's ECO folder before it was stopped. ``make -k -j2 flow`` was
then started again at the same commit and ran the partition's ECO and views and the whole top. The partition's
final GDS came out at the same size, 27,795,446 bytes, as the first time.

Diodes
------

.. list-table::
   :header-rows: 1

   * - Step
     - ``ulf_group``
     - ``cesena_ulf``
   * - Ahead of global routing, at partition inputs
     - none
     - 1,972
   * - Ahead of global routing, at gates that partition outputs drive
     - none
     - 995
   * - Ahead of global routing, at SRAM inputs
     - 288
     - 1,008
   * - First ECO route
     - 0
     - 184 (13 at partition inputs, 164 at gates, 7 at SRAM inputs)
   * - Second ECO route
     - 0
     - 8 at partition inputs

The legalizer moved the partition's SRAM pin diodes up to 55 um from their pins, as the rows below the SRAMs' pin
edge are full. A first build, whose diode pass was that of ``6a45aeb`` and found a pin's diode by distance and not
by the mark, added 35 and 40 diodes beside ones already there in the partition's two ECO routes, and was stopped.

First top ECO
-------------

The first top ECO's routing was stopped by hand after its second route, as three shorts had stayed through 64
passes and the second route of their net, and FLW-0977 would have stopped the flow after four more antenna
rounds::

   eco: 667 cells new, resized, moved or reconnected, 914 nets to route again
   eco: 3 violations left after the first route
   violation type: Short  srcs: net:VDD net:net13488  bbox = (1264.4800, 1558.4400) - (1264.6800, 1560.4400) on Layer Metal5

The net ``net13488`` ran from the long-wire buffer ``wire13499``, which the ECO's ``repair_design`` put beside the
driver ``_05901_`` at (1,262, 1,508) um below interleaver SRAM 3, to ``_05902_`` at (1,259, 1,719) um above it. The
ECO kept only Metal4 over the SRAMs out of its global routing, and the net's wrong-way Metal5 wire crossed three
of the SRAM's Metal5 supply straps. Commit ``18c441c`` keeps Metal4, Metal5 and TopMetal1 over the SRAMs out of the
top's ECO global routing, so that such nets cross the SRAM rows in the channels, as the flow's own routing does;
the partition's ECO keeps Metal4 alone. The ECO's first route then reached 0 violations at pass 7::

   eco: Metal4, Metal5, TopMetal1 taken out of global routing over 7 SRAMs
   eco: 0 violations left after the first route
   eco: antenna round 2, 0 nets over the ratio
   eco: 0 router violations left

Antennas
--------

``scripts/strict_antenna.py`` on each final GDS, with the partition's GDS inside the top's:

.. list-table::
   :header-rows: 1

   * - GDS
     - Items over 200
     - Time
   * - ``ulf_group``, ECO
     - 0 (31 rules run)
     - about 7 minutes on 4 threads
   * - ``cesena_ulf``, base, before the ECO
     - 0 (31 rules run)
     - about 30 minutes on 12 threads
   * - ``cesena_ulf``, ECO
     - 0 (31 rules run)
     - about 25 minutes on 7 threads

Partition sign-off
------------------

::

   SIGNOFF PASS ulf_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants of the partition, with the partition bench as an extra bench: 28 of 30 caught over all modules (1 more
proved equivalent), 19 of 20 in control logic (3 set aside by the tool's rule), against 28 and 18 in release 1.8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ulf_group`` 1.8
     - ``ulf_group`` 1.9
   * - Setup, worst of every mode and corner
     - +0.606 ns
     - +0.628 ns
   * - Hold, worst of every mode and corner
     - +0.049 ns
     - +0.047 ns
   * - Port skew of ``clk_word``, func at slow
     - 0.251 ns (1)
     - 0.235 ns
   * - Port skew of ``clk_word``, shift at slow
     - not recorded
     - 0.260 ns
   * - Clock slew at typical
     - 108.8 ps
     - 108.5 ps
   * - Static IR drop
     - 0.056%
     - 0.055%
   * - Power, sustained workload at typical
     - 41.8 mW
     - 41.8 mW
   * - Cells placed, with the antenna diodes
     - 19,435
     - 19,807
   * - Standard-cell area
     - 413,801 um2
     - 415,391 um2

.. image:: images/release_1_9_ulf_group.png
   :width: 300
   :alt: Release 1.9's routed partition, the two derandomizer SRAMs at the north corners

Top sign-off
------------

The top's sign-off ran as ``signoff run signoff/cesena_ulf.toml --record -j 8 --out build/signoff/cesena_ulf``, the
command of ``make signoff-top`` with 8 cores for its default 6, since ``make`` would have run the top's ECO stage
again from its start::

   SIGNOFF PASS cesena_ulf: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cesena_ulf`` 1.8
     - ``cesena_ulf`` 1.9
   * - Setup, worst of every mode and corner
     - +0.328 ns
     - +0.294 ns
   * - Hold, worst of every mode and corner
     - +0.052 ns
     - +0.050 ns
   * - Port skew of ``clk_word``, func at slow
     - 0.431 ns (1)
     - 0.415 ns
   * - Port skew of ``clk_word``, shift at slow
     - not recorded
     - 0.617 ns
   * - Clock slew at typical
     - 88.0 ps
     - 104.3 ps
   * - Static IR drop
     - 0.536%
     - 0.531%
   * - Power, sustained workload at typical
     - 278.1 mW
     - 277.5 mW
   * - Cells placed, with the antenna diodes
     - not counted so
     - 22,971 (18,753 without them)
   * - Standard-cell area
     - 423,788 um2
     - 428,801 um2

Cells placed over the whole design, with the partition four times: 96,505 (96,549 in release 1.8), and 102,199 with
the antenna diodes (``make cell-account``).

The port skew rows are sign-off's items of the ``clocks`` check at slow, from each level's ``report.json``::

   ulf_group   port_skew/func/slow_1p08V_125C/clk_word   0.23477 ns (at most 0.5), half_wait[4]$_DFF_PN0_/CLK at 1.998, mean 2.233; 0 of 612 port registers over
   ulf_group   port_skew/shift/slow_1p08V_125C/clk_word  0.25999 ns (at most 1.2), u_ingest.g_channel[12].u_fifo.g_entry[3].stored[28]$_DFF_P_/CLK at 2.493, mean 2.233; 0 of 3948 port registers over
   cesena_ulf  port_skew/func/slow_1p08V_125C/clk_word   0.4145 ns (at most 0.5), g_lane[3].u_lane.lane[19]$_DFF_PN0_/CLK at 3.513, mean 3.927; 0 of 270 port registers over
   cesena_ulf  port_skew/shift/slow_1p08V_125C/clk_word  0.61697 ns (at most 1.2), g_receive[0].u_fifo.g_entry[3].stored[22]$_DFF_P_/CLK at 4.543, mean 3.926; 0 of 3338 port registers over

Sign-off's figure ``port_skew_ns`` is the largest over every clock, mode and corner: 0.260 ns for the partition
and 0.617 ns for the top, both from shift mode. In mbist the items equal func's at the top; the partition's mbist
item at slow reads 0.233 ns. (1) Release 1.8's figures as its record gives them, under the same label; its build
is gone, so which item they came from was not read again.

.. image:: images/release_1_9_cesena_ulf.png
   :width: 600
   :alt: Release 1.9's routed top, the four partitions below the two rows of interleaver SRAMs

Own checks
----------

Run one by one on the release build after the sign-offs, with these results::

   reset_xcheck: PASS no control output unknown in 4000 cycles of traffic and a memory test
   scan_shift: PASS 20 chains of cesena_ulf, 19130 flops shifted, flushed and captured
   flat_sessions: PASS 6 sessions, table in build/checks/flat_timing/summary.txt
   view_hold: PASS 1172 endpoints, the view at most +0.0000 ns above flat
   view_setup: PASS 1172 endpoints, the view at most +0.0085 ns above flat
   clock_report: PASS 6 sessions
   tm2_spacing: PASS no TopMetal2 line closer than 5.0 um to a line wider than 5.0 um over more than 50.0 um
   strict_antenna: PASS 0 antenna items over 220 in 6_final.gds   (ulf_group and cesena_ulf)
   utilization: PASS both levels within 0.53 +- 0.01, channels at most 30.0 um
   cell_account: PASS 2 levels accounted, every cell of a known source
   spare_table: PASS ulf_group cesena_ulf at eco/6_final
   launch: PASS func fast
   launch: PASS shift fast
   launch: PASS mbist fast

``make handoff`` then exited 0, with 6 of 6 views of each level checked against its database.

Flat timing: setup +0.294 ns and hold +0.050 ns, both in func. Utilization at the floorplan: partition 0.5360, top
0.5365.

Not run or not finished
-----------------------

- ``make signoff`` did not run as one command: the partition's sign-off ran through ``make signoff-group``, the top's
  ECO step by step and its sign-off and own checks as separate commands, as above. A build from a clean checkout
  of the record's commit runs them in one ``make``, which was not tried.
- No second build was made, so ``make compare-builds`` was not run.
- ``make checks-selftest`` was not run on this build; CI runs the checks that it holds. The strict antenna check's
  self-test ran by hand, as ``make checks-selftest`` runs it, when the check was written.
- The metal-only ECO was not tried on release 1.9's layout.
- ``make check-view-setup-inputs``, a known miss since release 1.6, was not run.
- The survivor ``request_seen`` of the partition's collar (``doc/verification.rst``) stands without the run that
  would catch it.
- The top's own bench still cannot see a partition that starts with a fifth credit (``doc/verification.rst``,
  weaknesses); only the partition bench catches it.
