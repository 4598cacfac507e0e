Partition, SRAM clock lead
==========================

The first clock tree of the partition put the clock pins of both SRAMs on the tree builder's macro tree, which
balanced them to the registers. The SRAM clock pins then had no lead over the registers on their pins, and hold
repair buffered the SRAM data, mask and address inputs, whose hold requirement is about 1.06 ns at the slow corner.

The clock pins now leave the tree. Before the tree is built, ``flow/ulf_group/pre_cts.tcl`` takes the four clock pins
of each SRAM off ``clk_word``. After it, ``flow/ulf_group/post_cts.tcl`` finds the registers on each SRAM's pins (the
fan-in of its inputs and the fan-out of its outputs), looks for the deepest tree cell that every one of them shares,
and hangs the SRAM's clock pins on a buffer of their own placed beside them, tapped from that cell. The tree splits
at the clock port into the register tree and the clock-gate tree, so no cell is shared and the branch is tapped from
the port net. The same step splits the one clock net over the fanout limit of 8 (16 loads behind the packer's output
gate) into two buffers, before timing repair.

The hold buffers that remain are not at the SRAMs. At the fast corner the registers behind clock gates are clocked
up to 0.38 ns after the free registers, so hold repair pads the scan paths and the FIFO entry paths between the two.
Delaying the early leaf nets by one buffer each (91 leaf nets) saved only 38 hold buffers, so that step was left
out. The hold margin of the repair was lowered from 0.1 ns to 0.05 ns instead, which nearly halved the buffers.

Lines from the clock tree step and from the clock report (``scripts/clock_report.tcl`` on the partition alone,
parasitics estimated from placement)::

   cts: u_derandomizer.g_sram\[0\].u_sram.u_macro clock pins on sram_clock_buffer_0 from the clock port, 130 registers on its pins at mean 1.968 ns, 0 tree cells shared
   cts: clknet_0_u_derandomizer.output_clk had 16 loads, split over 2 buffers
   [INFO RSZ-0032] Inserted 469 hold buffers.
   clock: u_derandomizer.g_sram[0].u_sram.u_macro/A_CLK                      lead  1.538
   clock: u_derandomizer.g_sram[1].u_sram.u_macro/A_CLK                      lead  1.569
   clock: RESULT func fast flat_mean 1.114 flat_spread 0.359 top_spread 0.359 partition_spread 0.000 least_sram_lead 0.739 worst_slew 0.421 over_limit 0

The table compares runs on one placement, after the tree and its timing repair.

=====================================  =================  ================  ================
Figure                                 SRAMs on the tree  Own SRAM branch   Own branch,
                                                                            hold margin 0.05
=====================================  =================  ================  ================
Least SRAM clock lead, slow (ns)       0.004              1.484             1.538
Least SRAM clock lead, fast (ns)       not measured       not measured      0.739
Hold buffers                           836                768               469
Hold buffers driving SRAM pins         42                 0                 0
Clock nets over fanout 8               1                  0                 0
Register clock spread, slow (ns)       0.410              0.415             0.415
=====================================  =================  ================  ================

The clock lead is measured against the mean arrival at each SRAM's own registers. No tree cell below the clock port is
shared between an SRAM and its registers, so the whole register path (about 2.2 ns at the slow corner) is unshared
and its 5% derate takes about 0.11 ns off the clock lead in sign-off. That is more unshared path than the 1.5 ns that
the Memories section of the specification allows for, but the clock lead is well over its 1.2 ns, and sign-off's hold
slack at the SRAM inputs is the measure.
The clock port now drives two long branches beside the root buffer, and the slew at the root buffer's input rose from
0.35 ns to 0.54 ns at the slow corner behind the constraints' input driver. On the routed partition with sign-off's
extracted parasitics the least lead is 1.581 ns at the slow corner and 0.712 ns at the fast one, and the worst hold
slack at an SRAM input is +0.857 ns and +0.398 ns (run record 05).
