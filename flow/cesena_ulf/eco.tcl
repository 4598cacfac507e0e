# Timing ECO of the routed top

source $::env(ULF_ROOT)/flow/common/eco_procs.tcl
source $::env(ULF_ROOT)/flow/cesena_ulf/partition_pins.tcl
source $::env(ULF_ROOT)/flow/cesena_ulf/clock_pins.tcl

set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set views [file dirname $::env(ULF_GROUP_LIB_SLOW)]
set setup_margin 0.2
ulf_eco_load $::env(ULF_ODB) $::env(ULF_FLOW_SDC) [list $views/ulf_group_slow.lib] [list $views/ulf_group_fast.lib]
ulf_save_state $::env(ULF_ECO_DIR)/cells_before_eco.txt
set state [ulf_load_state $::env(ULF_ECO_DIR)/cells_before_eco.txt]
ulf_eco_report "before the ECO"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Repair slew, capacitance and timing with the fill taken out and the other cells held where they are
# Release the mode ports from case analysis for the design repair, since repair passes over a constant net
remove_fillers
ulf_move_partial_ties $::env(ULF_ECO_DIR)/partial_nets.txt $state
unset_case_analysis [get_ports {test_mode mbist_en}]
repair_design -slew_margin 20 -cap_margin 30
set_case_analysis 0 [get_ports {test_mode mbist_en}]

# Drive the partition inputs whose transition passes the partition's own limit from buffers beside the pins
ulf_sharpen_partition_inputs {slow fast}

# Latest arrival of a rising clk_word edge at a pin over the corners, so at the slow corner
proc ulf_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\sclk_word \^ \(clock prop} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

# Group the top's register clock pins by the clock buffer that drives them
worst_slack -max
set leaves [dict create]
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in [list $sram ulf_group]} {
    continue
  }
  set time [ulf_arrival $pin]
  if {$time eq ""} {
    continue
  }
  lappend arrivals $time
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend leaves [[$driver getInst] getName] [list $pin $time]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: %d register clock pins on %d leaf buffers, mean arrival %.3f ns" [llength $arrivals] [dict size $leaves] $mean]

# Delay the leaf buffers whose registers are clocked over 0.6 ns ahead of the mean, since registers at the ports
# must stand near it, by delay cells ahead of the leaf buffer
# Leave the smaller leads alone, since a delayed reset or request synchronizer then misses hold in scan test
set delayed 0
dict for {name sinks} $leaves {
  set leaf_mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set deficit [expr {$mean - $leaf_mean}]
  if {$deficit < 0.6} {
    continue
  }
  set leaf [$block findInst $name]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    puts [format "eco: leaf %s (%s) at %.3f ns is no buffer and keeps its delay" $name [[$leaf getMaster] getName] $leaf_mean]
    continue
  }
  set masters {}
  foreach {master step} {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.1} {
    while {$deficit > 0.75 * $step} {
      lappend masters $master
      set deficit [expr {$deficit - $step}]
    }
  }
  lassign [$leaf getLocation] x y
  foreach master $masters {
    insert_buffer -load_pins [get_pins $name/A] -buffer_cell $master -buffer_name eco_clock_delay \
      -net_name eco_clock_delayed -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  incr delayed
  puts [format "eco: leaf %s at %.3f ns, %d delay cells ahead of it" $name $leaf_mean [llength $masters]]
}
puts "eco: $delayed leaf buffers delayed"

# Drive each register clock pin whose transition is near the sign-off limit from a buffer of its own
ulf_sharpen_clock_pins [list $sram ulf_group]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::env(ULF_ECO_HOLD_MARGIN)
ulf_legalize $state

ulf_eco_report "after the repair, parasitics of new nets not estimated"
write_db $::env(ULF_ECO_DIR)/6_0_func.odb
write_sdc $::env(ULF_ECO_DIR)/6_1_fill.sdc
