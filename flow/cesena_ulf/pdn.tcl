# Power grid of the top

source $::env(ULF_ROOT)/flow/common/supply_connect.tcl

# Cell rails on Metal1 and TopMetal1 straps in the band, with TopMetal2 straps from the west to the east die edge
# Pair the 10 um TopMetal2 straps 5 um apart, the spacing that lines over 5 um wide need, so that the first pair
# covers the rows of port buffers under the partitions
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 5.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 80.0 -offset 0.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the interleaver SRAMs' upright Metal4 supply pins with Metal5 straps, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo {10.0 10.0 10.0 10.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join each partition's TopMetal1 supply pins where the TopMetal2 straps cross them
define_pdn_grid -name partition -macro -cells ulf_group -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
