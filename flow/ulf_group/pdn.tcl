# Power grid of the partition

source $::env(ULF_ROOT)/flow/common/supply_connect.tcl

# Cell rails on Metal1 and TopMetal1 straps, which are the partition's supply pins
# Keep the straps 18.9 um apart, so that each rotated SRAM's 47 um VDD! band has one of each net above it
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 5.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Join the rotated SRAMs' Metal4 supply pins, which run east to west, to the TopMetal1 straps above them
# Metal5 straps over each SRAM tie the TopMetal1 straps together there, since Metal5 beside the cell rails would cut their vias
# Keep them 80 um apart, since signals cross the SRAM columns on Metal5 alone
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary -halo {10.0 10.0 10.0 10.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 80.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
