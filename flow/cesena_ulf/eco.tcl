# Timing ECO of the routed top

set kit $::env(PLATFORM_DIR)/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set views [file dirname $::env(ULF_GROUP_LIB_SLOW)]
set hold_margin 0.02
set setup_margin 0.2

# Load both corners with the partition's views, the final database and the extracted parasitics of sign-off
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_libs/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $views/ulf_group_slow.lib
read_liberty -corner fast $kit/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_libs/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $views/ulf_group_fast.lib
read_db $::env(ULF_ODB)
set ::clock_tree_built 1
read_sdc $::env(ULF_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ULF_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ULF_SPEF_DIR)/fast_1p32V_m40C.spef
set_dont_use $::env(DONT_USE_CELLS)

puts "eco: before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell's master and place, so that the nets of changed cells can be found afterwards
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance and timing with the fill taken out and the other cells held where they are
# Release the mode ports from case analysis for the design repair, since repair passes over a constant net
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {test_mode mbist_en}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode mbist_en}]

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

# Drive each register clock pin whose slew passes 0.2 ns at the slow corner from a buffer of its own beside it
set driven 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] > 0.2 && [get_property [get_cells -of_objects $pin] ref_name] ni [list $sram ulf_group]} {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -buffer_name eco_clock_slew -net_name eco_clock_sharpened \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr driven
  }
}
puts "eco: $driven register clock pins given a buffer of their own for slew"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Delay the one hold path of scan test that the flow's constraints cannot see, since they hold test_mode at 0 and
# the test clock mux then puts the slow-control register that starts it on clk_word
set capture [get_pins -quiet {u_reg_port_word.access_data\[11\]$_DFFE_PP_/D}]
if {[llength $capture] == 0} {
  utl::warn FLW 960 "The shift-mode hold endpoint of the ECO is not in the database."
} else {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $capture]] getLocation] x y
  insert_buffer -load_pins $capture -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco_shift_hold_delay \
    -net_name eco_shift_hold -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Hold every cell that the repair left as it was, so that legalizing moves only new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net on a new, resized or moved cell, so that they are routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, resized or moved, [llength $nets] nets to route again"
global_route -end_incremental

# Route the changed nets, repair antennas once, and fill again
# Stop the router after 12 passes, since one marker was seen to stay through 20 slow passes at the top
set route_args [list -output_drc $::env(ULF_ECO_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 12]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

puts "eco: after the ECO, parasitics estimated from global routing for the changed nets"
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ULF_ECO_DIR)/6_1_fill.odb
write_sdc $::env(ULF_ECO_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(ULF_ECO_DIR)/6_1_fill.odb"
