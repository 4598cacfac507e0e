# Antenna diodes at the pins of the hardened blocks
#
# check_antennas reads a net only as far as a macro's edge: the partition's abstract and the SRAM's LEF give areas
# for the pins, but the GDS adds the macro's own wire and gates, and a driver inside a macro protects the net only
# from the layer that joins it. So every input pin of a partition or an SRAM gets an sg13g2_antennanp just outside
# the macro's edge, and every gate that a partition output drives gets one beside it. A diode protects only the
# metal that joins it, so it is put beside the pin or gate that it guards, and the pass runs again ahead of each ECO
# route, where repair has put new gates on these nets or split them. Where the rows at a macro's edge are full, the
# legalizer moves a diode away: the partition's SRAM pin diodes lay 34 um from their pins at the median and 55 um
# at most in the partition built from commit 6a45aeb.
#
# Tied SRAM pins get none: the tie cell stands at the pin, and its output diffusion joins the net on Metal1.

# Masters whose pins get diodes: the name prefix of the diodes at each, whether the gates that its outputs drive get
# diodes too, and whether its tied inputs get none
set ::ulf_diode_macros {
  ulf_group {prefix partition_diode loads 1 skip_tied 0}
  RM_IHPSG13_2P_256x32_c2_bm_bist {prefix sram_diode loads 0 skip_tied 1}
}
# Distance of a pin's diode from the macro's edge, beyond the 10 um halo
set ::ulf_diode_offset_um 12.0

# Next free index of each diode prefix, read once from the database
proc ulf_diode_indices {} {
  if {[info exists ::ulf_diode_next]} {
    return
  }
  set ::ulf_diode_next [dict create]
  dict for {master rule} $::ulf_diode_macros {
    dict set ::ulf_diode_next [dict get $rule prefix] 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(\w+_diode)_(\d+)$} [$inst getName] -> prefix index] && [dict exists $::ulf_diode_next $prefix]} {
      if {$index >= [dict get $::ulf_diode_next $prefix]} {
        dict set ::ulf_diode_next $prefix [expr {$index + 1}]
      }
    }
  }
}

# 1 if a diode on the net guards the pin, named as instance/pin in the diode's property ulf_guards. The property
# stays with the database, so a later pass knows each diode's pin however far the legalizer moved it, and a pin
# whose net was split by a new buffer, or a new gate, has none until this pass gives it one.
proc ulf_guarded {net key} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set guards [odb::dbStringProperty_find $inst ulf_guards]
    if {$guards ne "NULL" && [$guards getValue] eq $key} {
      return 1
    }
  }
  return 0
}

# A new diode on the net at the point for the pin, unless one guards it already; the new instance or ""
proc ulf_diode_at {net prefix pin x y} {
  set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {[ulf_guarded $net $key]} {
    return ""
  }
  set block [ord::get_db_block]
  set index [dict get $::ulf_diode_next $prefix]
  dict set ::ulf_diode_next $prefix [expr {$index + 1}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "${prefix}_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  odb::dbStringProperty_create $inst ulf_guards $key
  return $inst
}

# 1 if a tie cell drives the net
proc ulf_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Point just outside the macro's edge nearest the pin
proc ulf_outside_pin {macro pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr {round($::ulf_diode_offset_um * $units)}]
  set height [expr {round(3.78 * $units)}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top \
              [expr {$x - [$macro xMin]}] left [expr {[$macro xMax] - $x}] right]
  set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $edge {
    bottom {return [list $x [expr {[$macro yMin] - $offset - $height}]]}
    top {return [list $x [expr {[$macro yMax] + $offset}]]}
    left {return [list [expr {[$macro xMin] - $offset - $height}] $y]}
    right {return [list [expr {[$macro xMax] + $offset}] $y]}
  }
}

# Put the diodes that are missing at the hardened blocks' pins; the new diodes, not yet legal
proc ulf_macro_diodes {} {
  ulf_diode_indices
  set block [ord::get_db_block]
  set created {}
  set counts [dict create]
  foreach macro [$block getInsts] {
    set master [[$macro getMaster] getName]
    if {![dict exists $::ulf_diode_macros $master]} {
      continue
    }
    set prefix [dict get $::ulf_diode_macros $master prefix]
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }

      # Input pins: the diode just outside the macro's edge at the pin
      if {[$iterm isInputSignal]} {
        if {[dict get $::ulf_diode_macros $master skip_tied] && [ulf_tied $net]} {
          continue
        }
        set inst [ulf_diode_at $net $prefix $iterm {*}[ulf_outside_pin $outline [$iterm getBBox]]]
        if {$inst ne ""} {
          lappend created $inst
          dict incr counts "$master inputs"
        }
        continue
      }

      # Partition outputs: one diode beside each gate that the pin drives, other macros aside, whose inputs have
      # their own
      if {![dict get $::ulf_diode_macros $master loads]} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] ||
            [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        set box [$inst getBBox]
        set diode [ulf_diode_at $net $prefix $load [$box xMax] [$box yMin]]
        if {$diode ne ""} {
          lappend created $diode
          dict incr counts "gates driven by $master"
        }
      }
    }
  }
  set summary [join [lmap {what count} $counts {format "%d at %s" $count $what}] ", "]
  puts "antenna: [llength $created] diodes added[expr {$summary eq "" ? "" : ": $summary"}]"
  return $created
}

# Legalize the new diodes alone, holding every other placed cell where it is
proc ulf_place_diodes {diodes} {
  if {[llength $diodes] == 0} {
    return
  }
  set new [dict create]
  foreach inst $diodes {
    dict set new [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
