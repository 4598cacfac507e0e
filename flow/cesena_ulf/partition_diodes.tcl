# Antenna diodes at the partition boundary

# Put a diode beside every partition input and beside every gate that a partition output drives, since the partition's
# abstract states no antenna areas and check_antennas cannot see the long wires that cross its edge
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::ulf_diodes 0

proc ulf_diode {net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "partition_diode_$::ulf_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::ulf_diodes
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "ulf_group"} {
    continue
  }
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    # Input pins: the diode just outside the pin's edge of the partition
    if {[$iterm isInputSignal]} {
      set y [expr {[$box yMin] > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + 12 * $units : [$outline yMin] - 16 * $units}]
      ulf_diode $net $x $y
      continue
    }

    # Output pins: one diode beside each load
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $partition} {
        continue
      }
      set load_box [[$load getInst] getBBox]
      ulf_diode $net [$load_box xMax] [$load_box yMin]
    }
  }
}
puts "antenna: $::ulf_diodes diodes at the partition pins and at the gates that the partitions drive"

global_connect
detailed_placement
check_placement -verbose
