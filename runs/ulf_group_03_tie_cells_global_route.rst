Partition, tie cells and global route overflow
==============================================

Global routing of the partition ended with 31 overflows (20 on Metal4, 8 on Metal5, 2 on Metal3, 1 on Metal2), all
at the south ends of the two SRAM columns, between 700 um and 750 um above the south edge. The congestion report
named SRAM data nets and, in gcells of no capacity over the SRAMs and in the 4.8 um strip west of the west SRAM, nets
that ran around the column ends. The nets in the worst gcells were tie nets of SRAM pins::

   net735: u_derandomizer.g_sram\[1\].u_sram.u_macro/B_BIST_BM[27] at (586.04, 798.06)
           u_derandomizer.g_sram\[1\].u_sram.u_macro_736/L_HI (sg13g2_tiehi) at (717.12, 507.76)
   net31:  u_derandomizer.g_sram\[0\].u_sram.u_macro/B_DIN[4] at (141.64, 791.07)
           u_derandomizer.g_sram\[0\].u_sram.u_macro_32/L_LO (sg13g2_tielo) at (415.63, 509.56)

The flow gives every tied pin its own tie cell and places it on the pin, which for an SRAM pin lies inside the macro.
The global placer then pushes these cells out past the south end of the column, where the rows are free. All 328 tie
cells of the SRAM pins (bit masks, BIST masks and the unused inputs) ended more than 60 um from their pins, with
181 mm of tie nets in all, and every one of those nets turned around a column end. The SRAM columns block Metal2 to
Metal4 and leave only Metal5 for crossing them, so the corners of the gap between the columns overflowed.

``flow/ulf_group/place_ties.tcl`` now runs after global placement and moves each tie cell of an SRAM pin to 21 um
from its pin, just outside the SRAM's halo, and detailed placement legalizes it there. Soft blockages of 100 um by
90 um at the same corners were tried first. They halved the overflow (15 left, each a single net in a gcell of no
capacity) and were dropped once the tie cells were found. The runs below start from one floorplan and go through the
tree to global routing.

==============================  ==========  ================  ===============
Figure                          First run   Soft blockages    Tie cells moved
==============================  ==========  ================  ===============
Overflow, total                 31          15                0
Overflow, Metal4 / Metal5       20 / 8      6 / 9             0 / 0
Wire length (um)                2,120,601   not recorded      1,755,504
Metal5 usage                    13.3%       12.7%             4.6%
Worst setup slack, slow (ns)    not run     not run           +0.27
==============================  ==========  ================  ===============

The last column is the flow's own run (``make ulf_group-route``), with the SRAM clock branch of run record 02
and a hold margin of 0.05 ns. Global routing there also inserted 12 hold buffers, 16 jumpers and 115 antenna diodes,
and left 2 antenna violations for detailed routing to repair. The first column comes from the database that the
placement before the SRAM clock branch produced. Pin access on the rotated SRAM edge is judged by detailed routing,
see the next run record.
