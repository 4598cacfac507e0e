# Spare groups of the partition

# Grid of 4 columns at 180 um by 5 rows at 280 um over the core, so that no site lies further than 239 um from a
# group, within the 279 um that the weakest spare drives at slow (scripts/spare_reach.tcl). The four sites that fall
# on the SRAMs move inward to the free column beside them.
set ulf_spare_sites {
  {95 145} {275 145} {455 145} {635 145}
  {95 425} {275 425} {455 425} {635 425}
  {95 705} {275 705} {455 705} {635 705}
  {190 985} {275 985} {455 985} {540 985}
  {190 1265} {275 1265} {455 1265} {540 1265}
}

# Add groups beside the readout arbiter, the loss counters and the trigger summary, where a fix is most likely
lappend ulf_spare_sites {395 700} {305 1130} {330 1190}
