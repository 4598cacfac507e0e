# Floorplan helpers

# Find the instances of a master, in name order
proc ulf_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Stop when the netlist holds another number of macros than the plan
proc ulf_expect_count {insts count master_name} {
  if {[llength $insts] != $count} {
    utl::error FLW 900 "Expected $count instances of $master_name, found [llength $insts]."
  }
}

# Place a macro by its placed lower-left corner in microns and fix it
proc ulf_place_macro {inst x y orient} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set dx [expr {round($x * $units) - [$box xMin]}]
  set dy [expr {round($y * $units) - [$box yMin]}]
  $inst setLocation $dx $dy
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at ($x, $y) $orient"
}

# Keep standard cells out of a rectangle in microns
proc ulf_blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
}

# Place a pin on the nearest die edge
proc ulf_place_pin {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 901 "Pin $name of the floorplan is not a port of the design."
  }
  if {$layer in {Metal3 Metal5}} {
    set size {0.74 0.26}
  } else {
    set size {0.26 0.74}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Stop when a port has no place in the floorplan
proc ulf_check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 902 "Ports without a place in the floorplan: [lrange $missing 0 9]"
  }
}
