# Timing of a stage's database at one corner

# Read one corner only, since views and reports mix corners otherwise
set level $::env(ULF_LEVEL)
set corner $::env(ULF_CORNER)
set kit $::env(PLATFORM_DIR)/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
  slow [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $kit/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib] \
  typ [list $kit/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]]
foreach lib [dict get $corner_files $corner] {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(ULF_EXTRA_LIBS)] ? $::env(ULF_EXTRA_LIBS) : {}}] {
  if {[string match *_$corner.lib $lib]} {
    read_liberty $lib
  }
}
read_db $::env(ULF_ODB)

# Constraints of the mode, with the tree's arrivals once it exists
if {[regexp {^([0-9])_} [file tail $::env(ULF_ODB)] -> stage] && $stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(ULF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Figures
puts "timing: $level [file tail $::env(ULF_ODB)] mode [file tail $::env(ULF_SDC)] corner $corner"
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[string match sg13g2_sdf* $name]} {
    dict incr counts flops
  } elseif {$name eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    dict incr counts buffers
  }
}
puts "cells: $counts"
report_design_area
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 3
