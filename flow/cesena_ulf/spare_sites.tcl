# Spare groups of the top

# Grid of 7 columns at about 430 um over the free bands above the partitions, below, between and above the two rows
# of interleaver SRAMs, within the 279 um that the weakest spare drives at slow (scripts/spare_reach.tcl). The grid
# alone left the free ends of the middle band, beside SRAMs 1 and 5 at the die's west and east edges, 325 to 340 um
# from a spare in release 1.7's run, so one group more stands in each.
set ulf_spare_sites {
  {255 1500} {685 1500} {1110 1500} {1540 1500} {1970 1500} {2395 1500} {2825 1500}
  {255 1740} {685 1740} {1110 1740} {1540 1740} {1970 1740} {2395 1740} {2825 1740}
  {255 1976} {685 1976} {1110 1976} {1540 1976} {1970 1976} {2395 1976} {2825 1976}
  {190 1580} {2900 1620}
}

# Add groups beside the register file, the frame sequencer and the frame builder, where a fix is most likely
lappend ulf_spare_sites {1200 1500} {520 1740} {780 1740}

# Keep four slow-control flops beside the register port's slow-control side
set ulf_spare_sc_module u_reg_port_sc
lappend ulf_spare_sites {85 1640 sc}

# Place the revision's ID cells beside the register file
set ulf_id_site {1200 1480}
