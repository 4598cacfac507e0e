# Word clock balance across the taps and the partitions

# Order the scan chains by clock leaf
source $::env(ULF_ROOT)/flow/common/scan_reorder.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the partition's insertion delay at the slow corner from its timing view, as its longest clock path, since the
# shortest one ends at an SRAM that the partition clocks early on purpose
set view [open $::env(ULF_GROUP_LIB_SLOW)]
set text [read $view]
close $view
if {![regexp {pin\("clk_word"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> shortest longest]} {
  utl::error FLW 950 "No clock tree paths of clk_word in $::env(ULF_GROUP_LIB_SLOW)."
}
set partition_insertion $longest
puts [format "clock: partition insertion %.3f ns (clock paths %.3f to %.3f) from %s" $partition_insertion $shortest $longest \
  [file tail $::env(ULF_GROUP_LIB_SLOW)]]

# Latest arrival of a rising edge of a clock at a pin, over the corners, so at the slow corner
proc ulf_arrival {iterm clock} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "\\s$clock \\^ \\(clock prop" [$path tag]]} {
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

# Register clock pins below a net, through tree buffers, inverters and clock gates
proc ulf_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend leaves $iterm
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || $master eq "sg13g2_slgcp_1"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[ulf_leaves [$out getNet]]
        }
      }
    }
  }
  return $leaves
}

proc ulf_mean_arrival {iterms clock} {
  set times {}
  foreach iterm $iterms {
    set time [ulf_arrival $iterm $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Taps to balance: register taps by the mean arrival at their registers, partition taps by the arrival at the partition
# pin plus the partition's insertion delay, and the test clock mux tap by the arrival that its registers get in test mode
set register_taps {}
set partition_taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_(register_tap|sram_registers)_} $name]} {
    lappend register_taps $inst
  } elseif {[string match clock_partition_tap_* $name]} {
    lappend partition_taps $inst
  }
}
set mux_tap [$block findInst clock_test_mux_tap]
foreach iterm [[[$mux_tap findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set mux [$iterm getInst]
  }
}
set slow_control_leaves [ulf_leaves [[$mux findITerm X] getNet]]
set leaves [dict create]
foreach tap $register_taps {
  dict set leaves [$tap getName] [ulf_leaves [[$tap findITerm X] getNet]]
}

# Delay each tap by a chain of cells ahead of its buffer, and where a tap came out late, make its last cell the next
# smaller one, since a cell taken out of the database here leaves the estimated parasitics inconsistent (EST-0104)
set ::ulf_delay_cells 0
set cell_delay [dict create sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.10]
proc ulf_pad {tap masters} {
  set block [ord::get_db_block]
  set input [$tap findITerm A]
  set source [$input getNet]
  set box [$tap getBBox]
  foreach master $masters {
    set name "[$tap getName]_delay_[incr ::ulf_delay_cells]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    $input connect $net
    set source $net
  }
}
proc ulf_unpad {tap} {
  set net [[$tap findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  set cell [$driver getInst]
  set smaller [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2]
  set master [[$cell getMaster] getName]
  if {![dict exists $smaller $master]} {
    return 0
  }
  replace_cell [$cell getName] [dict get $smaller $master]
  return 1
}
proc ulf_chain {deficit cell_delay} {
  set masters {}
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    set step [dict get $cell_delay $master]
    while {$deficit > 0.75 * $step} {
      lappend masters $master
      set deficit [expr {$deficit - $step}]
    }
  }
  return $masters
}

for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  set means [dict create]
  foreach tap $register_taps {
    set mean [lindex [ulf_mean_arrival [dict get $leaves [$tap getName]] clk_word] 0]
    if {$mean eq ""} {
      utl::error FLW 951 "No clk_word arrival at the registers of [$tap getName]."
    }
    dict set means [$tap getName] $mean
  }
  set partition_arrivals [dict create]
  foreach tap $partition_taps {
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set partition_arrivals [$tap getName] [ulf_arrival $iterm clk_word]
      }
    }
  }
  set slow_control_spread [expr {[lindex [ulf_mean_arrival $slow_control_leaves clk_sc] 0] - [ulf_arrival [$mux findITerm A0] clk_sc]}]
  set mux_arrival [ulf_arrival [$mux findITerm A1] clk_word]
  if {$mux_arrival eq ""} {
    utl::error FLW 952 "No clk_word arrival at the test clock mux."
  }

  # Aim every tap at the latest of them before any delay was added
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {name arrival} $partition_arrivals {
      set target [expr {max($target, $arrival + $partition_insertion)}]
    }
  }
  puts [format "clock: round %d, mean arrival target %.3f ns" $round $target]
  set deficits [dict create]
  dict for {name mean} $means {
    dict set deficits $name [expr {$target - $mean}]
  }
  dict for {name arrival} $partition_arrivals {
    dict set deficits $name [expr {$target - $partition_insertion - $arrival}]
  }
  dict set deficits clock_test_mux_tap [expr {$target - $slow_control_spread - $mux_arrival}]
  # Scale the assumed cell delays by what the cells of the round before gave
  if {$round > 1} {
    set asked 0.0
    set given 0.0
    dict for {name deficit} $deficits {
      if {[dict exists $requested $name]} {
        set asked [expr {$asked + [dict get $requested $name]}]
        set given [expr {$given + [dict get $previous $name] - $deficit}]
      }
    }
    if {$asked > 0.0 && $given > 0.0} {
      set scale [expr {$given / $asked}]
      dict for {master delay} $cell_delay {
        dict set cell_delay $master [expr {$delay * $scale}]
      }
      puts [format "clock: delay cells gave %.2f of the assumed delay" $scale]
    }
  }
  set previous $deficits
  set requested [dict create]
  set changed 0
  dict for {name deficit} $deficits {
    set tap [$block findInst $name]
    set last [[[$tap findITerm A] getNet] getFirstOutput]
    set last_delay [expr {$last ne "NULL" && [dict exists $cell_delay [[[$last getInst] getMaster] getName]] ?
      [dict get $cell_delay [[[$last getInst] getMaster] getName]] : 0.0}]
    if {$deficit < -0.08 && -$deficit > 0.5 * $last_delay} {
      incr changed [ulf_unpad $tap]
    } elseif {$deficit > 0.08} {
      set chain [ulf_chain $deficit $cell_delay]
      if {[llength $chain]} {
        ulf_pad $tap $chain
        dict set requested $name [tcl::mathop::+ {*}[lmap master $chain {dict get $cell_delay $master}]]
        incr changed
      }
    }
    puts [format "clock:   %-34s off target by %7.3f ns" $name [expr {-$deficit}]]
  }
  if {$changed == 0} {
    break
  }
}

# Buffer the mode ports, which the constraints hold constant, since repair passes over a constant net
unset_case_analysis [get_ports {test_mode mbist_en}]
repair_design

# Legalize the delay cells, then repair timing with the constraints read again
detailed_placement
estimate_parasitics -placement
source $::env(ULF_ROOT)/flow/common/post_cts.tcl
