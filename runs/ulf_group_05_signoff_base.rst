Partition, first sign-off of the routed layout
==============================================

The whole sign-off ran on the flow's ``6_final`` database and GDS (``signoff run signoff/ulf_group.toml -j 6``,
12.5 minutes). Layout, decks and most timing checks passed at the first attempt, among them drc, lvs, routing,
antenna, grid, ir and clocks. Four checks failed and one could not run::

   FAIL  electrical   16 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_derandomizer.g_sram[1].u_sram.u_macro/B_DOUT[3] 82.2 fF (at most 64)
         fail slew/func/slow_1p08V_125C: 8 pins over; worst u_derandomizer.g_sram[0].u_sram.u_macro/A_DIN[1] 0.6506 ns (at most 0.5952)
   FAIL  slack        61 of 63 items passed
         fail hold/func/fast_1p32V_m40C: -0.001742 ns (at least 0), rd_credit to u_derandomizer.credit$_DFF_PN0_/D
   FAIL  mutants      25 of 30 caught (83.3%, at least 85%)
   FAIL  gatesim      0 of 16 items passed
         [4000] %Error: RM_IHPSG13_2P_256x32_c2_bm_bist.v:160: Assertion failed in cesena_ulf_tb.dut.u_interleaver.g_sram[4].u_sram.u_macro
   ERROR record       runs/signoff.csv has no row for ulf_group
   SIGNOFF FAIL ulf_group (not signed off)

The electrical misses are the flow's. The SRAM outputs drive their capture registers over wires that the flow's
repair judged from placement, and routing added enough capacitance to pass the SRAM's 64 fF limit. The slew misses
are SRAM inputs at the end of long broadcast nets, the worst being the BIST data bit that feeds both SRAMs through
a chain of ``sg13g2_buf_1`` cells. The hold miss is a 1.7 ps miss from the ``rd_credit`` port. All three go to the
ECO of the next run record. The mutants and gatesim failures belonged to the bench and to the top's RTL (the
assertion fires in the top's interleaver at 4 ns, before reset ends). Both passed in the next sign-off, after the
bench had changed, with no change to the partition.

Sign-off's own figures and those of the project's clock report on sign-off's extracted parasitics:

=======================================  ==============
Figure                                   Value
=======================================  ==============
Setup slack, worst of modes (ns)         +0.063
Hold slack, worst of modes (ns)          -0.002
Least SRAM clock lead, slow (ns)         1.581
Least SRAM clock lead, fast (ns)         0.712
Worst hold at SRAM inputs, slow / fast   +0.857 / +0.398
Worst setup at SRAM inputs, slow (ns)    +0.022
Router violations, DRC markers           0, 0
IR drop (%, limit 1.0)                   0.08
Power (mW)                               43.0
Cell area (um2), synthesized cells       434,440, 13,487
=======================================  ==============

The setup slack at the SRAM inputs is now small. The clock lead of about 1.6 ns takes that much from the paths into
the SRAMs, and the BIST data path above was already slow. That path is left positive, and the ECO only sizes it.
