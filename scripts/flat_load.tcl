# Flat design of both levels at one corner and mode

# Stop the session on a missing input, since a check that cannot read its inputs fails
proc flat_file {path} {
  if {![file isfile $path]} {
    puts "flat: FAIL missing $path"
    exit 1
  }
  return $path
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs [dict create \
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib} \
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}]
puts "flat: mode $mode, corner $corner"

# Cells and SRAMs of the corner, then the partition's netlist under the top's
foreach lib [dict get $corner_libs $corner] {
  read_liberty [flat_file $kit/$lib]
}
read_verilog [flat_file $::env(FLAT_GROUP_NETLIST)]
read_verilog [flat_file $::env(FLAT_TOP_NETLIST)]
if {![link_design cesena_ulf]} {
  puts "flat: FAIL the top does not link"
  exit 1
}
puts "flat: linked cesena_ulf with [llength [get_cells -hierarchical *]] instances"

# Parasitics of the top, and of the partition under each of its four instances
read_spef [flat_file $::env(FLAT_TOP_SPEF)]
foreach instance {u_group0 u_group1 u_group2 u_group3} {
  read_spef -path $instance [flat_file $::env(FLAT_GROUP_SPEF)]
}

# Constraints of the mode, with propagated clocks once the tree is built
set ::clock_tree_built $::env(FLAT_TREE)
set sdc $root/constraints/cesena_ulf_$mode.sdc
read_sdc [flat_file $sdc]
puts "flat: read [file tail $sdc], clock tree built $::clock_tree_built"
