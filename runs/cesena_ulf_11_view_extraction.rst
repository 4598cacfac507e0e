Top 11: views against the flat design at the partition outputs
===============================================================

Release 1.5's top read hold at +0.051 ns through the partitions' views, and the flat sessions read +0.017 ns at
fast on the same layouts. This run took the difference apart on release 1.5's sign-off layouts and parasitics of
both levels, with no layout changed. Every session timed func at one corner with one thread, and each hold or
setup end was joined by its endpoint between the two ways of timing it.

Where the difference lies
-------------------------

At fast, 1,172 top endpoints are reached from the 380 partition outputs. Their capture clocks arrive at the same
time through the view and flat (0.0000 ns apart at every endpoint), so the whole difference is in the data
arrival. At ``g_receive[1].u_fifo.g_entry[3].stored[58]``, the flat worst, the view gave ``u_group1/rd_tag[2]``
1.8140 ns at the pin and the flat design 1.7631 ns at the buffer behind it. Two causes add up.

The flat sessions lost capacitance at the partition pins
---------------------------------------------------------

The flat sessions read the top's SPEF and then the partition's under each instance with ``read_spef -path``.
OpenSTA joins the two only at the partition pins, and there drops what the partition's SPEF puts on the port node
itself. ``report_dcalc`` of the buffer ``u_group1/output3845`` that drives ``rd_tag[2]`` at fast:

.. list-table::
   :header-rows: 1

   * - How the parasitics were read
     - Load (pi model C2 + C1)
   * - The top's SPEF, then the partition's under each instance (the flat sessions up to release 1.5)
     - 0.0637 pF
   * - The partition's first, then the top's; or either alone
     - 0.0161 pF, the pins alone
   * - One merged SPEF (``scripts/merge_spef.py``)
     - 0.0746 pF: pins 0.0161, top wire 0.0442, partition wire 0.0142

The partition's net behind ``rd_tag[2]`` holds 0.0162 pF in the file, scaled by the fast file's ``*C_UNIT`` of 0.88
to 0.0142 pF, and most of it sits on the port node: 0.0017 pF to ground and couplings of 0.0071 and 0.0053 pF, in
the file's units. ``scripts/merge_spef.py`` writes one SPEF of the flat design in which each net that crosses a
partition pin is one net, with the top's pin node and the partition's port node joined into one node. With it, flat
hold at fast rose from +0.017 to +0.028 ns (``scripts/flat_sessions.py timing`` on release 1.5's layouts, with the
scripts of commit ``42f54e7``); setup moved by at most 2 ps in any session. In func at fast, hold moved by 0 to +35
ps at the 1,172 endpoints behind partition outputs and by 0 to -4 ps at the channel inputs.

The views were written from the flow's extraction
-------------------------------------------------

The flow extracts once, at typical, and release 1.5 wrote all three views from that file. Sign-off extracts each
corner: its files hold the same values with ``*C_UNIT`` 1.12 at slow, 1 at typical and 0.88 at fast. So the fast
view carried 14% more wire capacitance than sign-off's fast extraction inside the partition, on its clock tree as
on its output nets, and the slow view 11% less. A fast view written from sign-off's fast extraction, in a session
of its own as before:

.. list-table:: View less flat at the top, release 1.5's layouts, flat on the merged SPEF
   :header-rows: 1

   * - Figure
     - View from the flow's extraction
     - View from sign-off's extraction
   * - Hold at fast, 1,172 endpoints behind partition outputs
     - median +0.026 ns, +0.014 to +0.034 ns (the view better)
     - median -0.0008 ns, -0.0073 to +0.0003 ns
   * - Worst hold there, view and flat
     - +0.056 and +0.028 ns
     - +0.027 and +0.028 ns
   * - Hold at fast, 1,600 channel inputs (check arcs against flat through the pin)
     - median -0.033 ns, -0.041 to -0.002 ns (the view worse)
     - median -0.009 ns, -0.023 to -0.004 ns
   * - Setup at slow, 1,172 endpoints behind partition outputs
     - median +0.063 ns, +0.042 to +0.111 ns (the view better)
     - median +0.001 ns, -0.001 to +0.015 ns

Through the views written from the flow's extraction, the top's hold at the partitions' outputs read up to
0.034 ns better than it is at fast, and its setup up to 0.111 ns better at slow. Neither made a path fail: the
flat sessions pass in every mode and corner, and the worst setup through a partition output has 1.71 ns flat. At
the channel inputs the views read worse than flat, on the safe side, in both cases. With sign-off's extraction
the views give the partition outputs at most 0.3 ps of hold and 15 ps of setup more than flat; the 15 ps is at
``scan_out[7]`` from ``u_group0/scan_out[3]``, with 1.72 ns of slack, and 18 of the 1,172 ends read more than
5 ps of setup better through the view.

What changed
------------

- Commit ``42f54e7``: the views stage runs sign-off's parasitics step on the final partition and writes each view
  from that corner's file; ``write_view.tcl`` stops with FLW-0997 where one is missing. The top's hand-off views
  read sign-off's extraction of their corner. The flat sessions, the clock report and ``make port-launch`` read
  one merged SPEF. The flat self-test breaks each corner's partition SPEF, since the merge refuses different
  units.
- Commit ``3b2d62a``: ``make check-view-hold`` (``scripts/view_hold.py``) repeats the hold comparison at fast on
  every build and fails where a view gives more than 5 ps more hold than flat. On release 1.5's layouts it fails
  with release 1.5's view at all 1,172 endpoints and passes with the view from sign-off's extraction.

Since the views changed, the top is laid out again from its floorplan in release 1.6 (``runs/release_1_6.rst``).

Not done
--------

- The setup comparison at slow and the channel-input comparison were run once by hand, on release 1.5's layouts,
  and are not part of ``check-view-hold``.
- Why OpenSTA drops the port-node capacitance when it joins two files was not traced in its source; the merged
  SPEF avoids the join.
