# Timing ECO of the routed partition

set kit $::env(PLATFORM_DIR)/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set hold_margin 0.02

# Load both corners, the final database and its extracted parasitics, which equal sign-off's
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_libs/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_libs/${sram}_fast_1p32V_m55C.lib
read_db $::env(ULF_ODB)
set ::clock_tree_built 1
read_sdc $::env(ULF_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ULF_SPEF)
read_spef -corner fast $::env(ULF_SPEF)
set_dont_use $::env(DONT_USE_CELLS)

puts "eco: before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell's master, place and nets, so that the nets of changed cells can be found afterwards
proc ulf_cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [ulf_cell_state $inst]
}

# Repair slew, capacitance and hold with the fill taken out and the other cells held where they are
# Leave setup alone, since it is met, and every changed cell adds nets for the router to take up again
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Keep 30% of capacitance in hand, since the nets taken up again route longer than their estimate
repair_design -slew_margin 20 -cap_margin 30
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net on a new, resized, moved or reconnected cell, so that they are routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [ulf_cell_state $inst]} {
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

# Find the signal nets named by the router's violation report
proc ulf_violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

# Route the changed nets in at most 8 passes, repair antennas once, and fill again
set report $::env(ULF_ECO_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $report -droute_end_iter 8 -verbose 1]
detailed_route {*}$route_args

# Route the nets at the violations left again from scratch, once, since the router's later passes
# only move them between a few places
for {set round 1} {$round <= 1} {incr round} {
  lassign [ulf_violation_nets $report] count nets
  puts "eco: round $round, $count violations left"
  if {$count == 0} {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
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
