Partition, detailed routing to GDS
==================================

With the tie cells beside their pins (run record 03) and the SRAM clock branch (run record 02), the partition went from synthesis
to GDS in one pass of ``make ulf_group-final``. Detailed routing ran on 8 threads and reached no violation in its
fourth pass. It then repaired the antenna violations left after routing (15 found, 22 diodes) and routed again
to no violation. The fill cells are ``sg13g2_fill_1`` to ``sg13g2_fill_8``, with no decap cell, since the kit's
decap cells break Metal1 spacing beside wires. Signals use Metal2 to Metal5, and the grid keeps Metal1 rails,
Metal5 straps over the SRAMs and TopMetal1 straps, which are the supply pins.

Pin access on the rotated SRAM edges needed nothing of its own. Every pin of both SRAMs was reached, and the
router's first pass found no pin without an access point.

Lines from the flow's logs::

   [INFO GRT-0015] Inserted 115 diodes.
   [INFO DRT-0199]   Number of violations = 6345.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 22 diodes.
   [INFO ANT-0002] Found 0 net violations.
   finish report_worst_slack: worst slack max 0.58
   Design area 626971 um^2 62% utilization.

====================================  ==================  ==================
Figure                                Global route        Final
====================================  ==================  ==================
Worst setup slack, slow (ns)          +0.27               +0.58
Setup TNS (ns)                        0                   0
Worst hold slack (ns)                 not reported        0.00 (1 endpoint)
Overflow                              0                   n/a
Router violations                     n/a                 0
Antenna violations                    2                   0
Wire length (um)                      1,755,504 (guides)  1,350,086
Design area (um2), utilization        n/a                 626,971, 62%
====================================  ==================  ==================

The flow's figures come from one session with both corners and parasitics from the flow's own extraction. Timing
at each corner with sign-off's extraction is in the next run record. The timing views for the top level are
written from the final database in one session a corner, from a copy of the final constraints without input
drivers (``make ulf_group-views``, and again from the ECO's database by ``make ulf_group-eco``). All three read the
flow's single extraction of the routed database, so every view uses the same wire parasitics.
