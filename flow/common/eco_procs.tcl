# Timing ECO procedures of both levels

source $::env(ULF_ROOT)/flow/common/macro_diodes.tcl

# Master, place and nets of a cell
proc ulf_cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Save every cell's state before the first change, so that a later session finds what changed
proc ulf_save_state {path} {
  set file [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $file [list [$inst getName] [ulf_cell_state $inst]]
  }
  close $file
}

# File of the state that the current round compares with
proc ulf_state_file {} {
  set name [expr {[info exists ::env(ULF_ECO_STATE)] ? $::env(ULF_ECO_STATE) : "cells_before_eco.txt"}]
  return $::env(ULF_ECO_DIR)/$name
}

proc ulf_load_state {path} {
  set state [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set state {*}$line
    }
  }
  close $file
  if {[dict size $state] == 0} {
    utl::error FLW 970 "No cell state in $path."
  }
  return $state
}

# Cells that are new, resized, moved or reconnected since the state was saved
proc ulf_changed_cells {state} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [dict get $state $name] ne [ulf_cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize new and changed cells only, holding every other placed cell where it is
proc ulf_legalize {state} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $state $name] &&
        [lindex [dict get $state $name] 0] eq [[$inst getMaster] getName] &&
        [lindex [dict get $state $name] 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets to route again: every net of a new, resized or moved cell, and on a cell that only changed nets, the
# nets of the changed pins before and after, so that a macro with one new connection keeps its other wires
proc ulf_changed_nets {state} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [ulf_changed_cells $state] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $state $name]} {
      lassign [dict get $state $name] master location before
      set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    set index 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set old [expr {$moved ? "" : [lindex $before $index]}]
      incr index
      set current [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {!$moved && $current eq $old} {
        continue
      }
      foreach candidate [list $net [expr {$old eq "" ? "NULL" : [$block findNet $old]}]] {
        if {$candidate ne "NULL" && [$candidate getSigType] ni {POWER GROUND}} {
          lappend nets $candidate
        }
      }
    }
  }
  return [lsort -unique $nets]
}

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

# Take the wires off nets and reconnect their pins, so that incremental global routing routes them again
# Create again the nets that an earlier session made, since the router knows only nets that existed or changed after
# it started, and left them without wires
proc ulf_unroute {nets} {
  set block [ord::get_db_block]
  set recreated 0
  foreach net $nets {
    set iterms [$net getITerms]

    # Free held cells and nets for the reconnection, since odb refuses to reconnect them
    set held {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    set name [$net getName]
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    ulf_reconnect $block $net $iterms recreated
    [$block findNet $name] setDoNotTouch $held_net
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }
  puts "eco: [llength $nets] nets taken up, $recreated of them created again"
}

# Reconnect a net's pins, or create the net again where an earlier session made it
proc ulf_reconnect {block net iterms recreated_name} {
  upvar $recreated_name recreated

  # Keep port nets, which existed before any session, since destroying a net destroys its ports
  if {[$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set name [$net getName]
  set type [$net getSigType]
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr recreated
}

# Count the signal nets with two or more pins and no wires
proc ulf_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Take the layers in ULF_ECO_SRAM_KEEPOUT (Metal4 unless set) over the SRAMs out of the ECO's global routing, a
# little inside each macro so that its pins on the edge stay reachable. The macros leave only narrow gaps on Metal4
# between their own supply pins and obstructions, and the few detailed routing passes of an ECO left shorts to those
# pins there.
proc ulf_keep_off_srams {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layers [expr {[info exists ::env(ULF_ECO_SRAM_KEEPOUT)] ? $::env(ULF_ECO_SRAM_KEEPOUT) : "Metal4"}]
  set margin 10.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set region [list [expr {double([$box xMin]) / $dbu + $margin}] [expr {double([$box yMin]) / $dbu + $margin}] \
      [expr {double([$box xMax]) / $dbu - $margin}] [expr {double([$box yMax]) / $dbu - $margin}]]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr count
  }
  puts "eco: [join $layers {, }] taken out of global routing over $count SRAMs"
}

# Give the new gates on the macros' nets their diodes, route every net on a cell changed since the state was saved,
# then repair antennas until none is left
proc ulf_route_changes {state report passes antenna_rounds} {
  remove_fillers
  ulf_place_diodes [ulf_macro_diodes]
  ulf_keep_off_srams
  global_route -start_incremental
  set changed [ulf_changed_cells $state]
  set nets [ulf_changed_nets $state]
  puts "eco: [llength $changed] cells new, resized, moved or reconnected, [llength $nets] nets to route again"
  ulf_unroute $nets
  global_route -end_incremental

  set route_args [list -output_drc $report -droute_end_iter $passes -verbose 1]
  detailed_route {*}$route_args

  # Route the nets at the violations left again from scratch, once, since the router's later passes only move them
  # between a few places
  lassign [ulf_violation_nets $report] count nets
  puts "eco: $count violations left after the first route"
  if {$count > 0} {
    global_route -start_incremental
    ulf_unroute $nets
    global_route -end_incremental
    detailed_route {*}$route_args
  }

  # Repeat antenna repair, since rerouted long nets can break the rule again
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas] != 0} {
    utl::warn FLW 971 "Antenna violations are left after $antenna_rounds rounds."
  }
  lassign [ulf_violation_nets $report] count nets
  puts "eco: $count router violations left"
  if {$count > 0} {
    utl::error FLW 977 "The ECO's routing left $count router violations, on [llength $nets] nets."
  }
  set unrouted [ulf_unrouted_nets]
  if {$unrouted > 0} {
    utl::error FLW 972 "$unrouted signal nets have no wires after the ECO's routing."
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Libraries of the corners, the database and sign-off's parasitics of the routed layout
proc ulf_eco_load {odb sdc extra_slow extra_fast {corners {slow fast}} {extra_typ {}}} {
  set kit $::env(PLATFORM_DIR)/lib
  set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set sram RM_IHPSG13_2P_256x32_c2_bm_bist
  set cells [dict create slow sg13g2_stdcell_slow_1p08V_125C.lib typ sg13g2_stdcell_typ_1p20V_25C.lib \
    fast sg13g2_stdcell_fast_1p32V_m40C.lib]
  set srams [dict create slow ${sram}_slow_1p08V_125C.lib typ ${sram}_typ_1p20V_25C.lib fast ${sram}_fast_1p32V_m55C.lib]
  set extra [dict create slow $extra_slow typ $extra_typ fast $extra_fast]
  set spefs [dict create slow slow_1p08V_125C.spef typ typ_1p20V_25C.spef fast fast_1p32V_m40C.spef]
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/[dict get $cells $corner]
    read_liberty -corner $corner $sram_libs/[dict get $srams $corner]
    foreach lib [dict get $extra $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Read the parasitics ahead of the constraints, as sign-off does, since at_mean_arrival picks the reference register
  # from the arrivals at the time it runs
  foreach corner $corners {
    read_spef -corner $corner $::env(ULF_SPEF_DIR)/[dict get $spefs $corner]
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  # Propagate the clocks here too, since at_mean_arrival, which does it, is skipped where a reference register is given
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Write the registers that the port budgets count from, as the constraints of one corner alone chose them
proc ulf_write_references {path} {
  set file [open $path w]
  foreach {variable global} {word_outside ::ulf_word_reference outside ::ulf_word_reference slow_outside ::ulf_sc_reference} {
    if {![info exists ::$variable]} {
      continue
    }
    set index [lsearch -exact [set ::$variable] -reference_pin]
    if {$index < 0} {
      utl::error FLW 975 "The budgets in $variable count from no reference register."
    }
    set pin [get_full_name [lindex [set ::$variable] [expr {$index + 1}]]]
    puts $file [list set $global $pin]
    puts "eco: $global $pin"
  }
  close $file
  if {[file size $path] == 0} {
    utl::error FLW 976 "The constraints name no port budget reference."
  }
}

proc ulf_eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Move the tie cell of each spare tie net that sign-off's extraction of the routed layout read as open to another
# free place nearby, so that the ECO routes its net again from another pin access. Release 1.7.1's first run stopped
# on such a net, whose wires touch every pin: the extraction's wire ordering left the tie's branch unjoined, and
# routing the net again from the same place gave the same wires. The tie leaves its place, which a stand-in cell
# keeps while the legalizer, with every unchanged cell locked, finds it the nearest free sites. Other nets are named
# and left to the next extraction, which stops the flow if they still read as open.
proc ulf_move_partial_ties {file state} {
  if {![file exists $file]} {
    utl::error FLW 974 "No list of nets read as open at $file."
  }
  set handle [open $file]
  set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved {}
  set keepers {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 978 "Net $name, read as open by sign-off, is not in the database."
    }
    set driver [$net getFirstOutput]
    set tie [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$tie eq "NULL" || ![regexp {^ulf_spare_\d+_tie_\d+$} [$tie getName]]} {
      utl::warn FLW 979 "Net $name is read as open by sign-off's extraction and has no spare tie to move."
      continue
    }
    lassign [$tie getLocation] x y
    set keeper [odb::dbInst_create $block [$tie getMaster] "ulf_eco_keeper_[llength $keepers]"]
    $keeper setOrient [$tie getOrient]
    $keeper setLocation $x $y
    $keeper setPlacementStatus FIRM
    lappend keepers $keeper
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $tie setPlacementStatus PLACED
    $tie setLocation [expr {$x + 2 * $step}] $y
    $tie setDoNotTouch $held
    lappend moved [list $tie $x $y]
  }
  if {[llength $moved] == 0} {
    return
  }
  ulf_legalize $state
  foreach keeper $keepers {
    odb::dbInst_destroy $keeper
  }
  foreach entry $moved {
    lassign $entry tie x y
    lassign [$tie getLocation] new_x new_y
    if {$new_x == $x && $new_y == $y} {
      utl::error FLW 973 "The legalizer put [$tie getName] back at its place."
    }
    $tie setPlacementStatus FIRM
    puts [format "eco: moved %s by (%.2f, %.2f) um, since sign-off read its net as open" [$tie getName] \
      [expr {($new_x - $x) / double([$block getDbUnitsPerMicron])}] \
      [expr {($new_y - $y) / double([$block getDbUnitsPerMicron])}]]
  }
}
