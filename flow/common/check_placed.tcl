# Constraint, macro and supply checks of a placed database

set failures 0
proc check_fail {message} {
  global failures
  puts "check: $message"
  incr failures
}

# Load the slow corner, the database and the flow's constraints
set kit $::env(PLATFORM_DIR)/lib
read_liberty $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ULF_ODB)
puts "check: reading $::env(ULF_SDC)"
read_sdc $::env(ULF_SDC)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Endpoints without a constraint, registers without a clock, loops
puts "check: timing setup"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  check_fail "check_setup found problems"
}

# Ports without a timed path, other than those held constant
sta::find_logic_constants
set open_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_property $port slack_max] eq "INF" && [sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    lappend open_ports [get_full_name $port]
  }
}
if {[llength $open_ports] > 0} {
  check_fail "[llength $open_ports] ports have no timed path: [lrange $open_ports 0 9]"
}

# Macros placed, fixed, inside the core, on the manufacturing grid and apart
puts "check: macros"
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail "macro $name is [$inst getPlacementStatus], not fixed by the floorplan"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    check_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Every supply pin on VDD or VSS, and both grids whole from their pins
puts "check: supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open_pins > 0} {
  check_fail "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    check_fail "grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "check: FAIL, $failures problems"
} else {
  puts "check: PASS"
}
