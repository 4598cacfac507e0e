# Metal-only ECO procedures

# Masters of the spare cells by the kind in their names
set ::ulf_spare_masters [dict create inv sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 \
  o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_4 flop sg13g2_sdfrbpq_1 tie sg13g2_tielo]
set ::ulf_id_pattern {g_revision\\?\[(\d+)\\?\][./]u_id[./]u_(high|low)$}

# Find an instance by its name as written, with its brackets escaped as the database keeps them, or unescaped
proc ulf_metal_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\[ [ \\] ]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

# Find INSTANCE/PIN, where only the last slash separates the pin
proc ulf_metal_find_pin {text} {
  set slash [string last / $text]
  if {$slash < 1} {
    return NULL
  }
  set inst [ulf_metal_find_inst [string range $text 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $text [expr {$slash + 1}] end]]
}

proc ulf_metal_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ulf_metal_net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Class of a cell that the edits touch: spare, id or cell, or an error message for a cell named as one but not one
proc ulf_metal_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^ulf_spare_\d+_([a-z0-9]+)_\d+$} $name -> kind]} {
    # A spare flop's scan buffer carries its chain, and the flow may have sized it: a cell like any other
    if {$kind eq "scan"} {
      return cell
    }
    if {![dict exists $::ulf_spare_masters $kind]} {
      return "error: $name is named as a spare cell of kind $kind, which no spare cell has"
    }
    if {[dict get $::ulf_spare_masters $kind] ne $master} {
      return "error: $name is named as a spare $kind but is $master, not [dict get $::ulf_spare_masters $kind]"
    }
    return spare
  }
  if {[regexp $::ulf_id_pattern $name -> bit side]} {
    set expected [expr {$side eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {$master ne $expected} {
      return "error: $name is named as an ID cell but is $master, not $expected"
    }
    return id
  }
  return cell
}

# Count the spare cells of the database
proc ulf_metal_spare_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ulf_spare_* [$inst getName]] && [ulf_metal_class $inst] eq "spare"} {
      incr count
    }
  }
  return $count
}

# Master, place, orientation and nets of every cell
proc ulf_metal_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      lappend nets [ulf_metal_net_name [$iterm getNet]]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

proc ulf_metal_write_cells {cells path} {
  set file [open $path w]
  dict for {name state} $cells {
    puts $file [list $name $state]
  }
  close $file
}

proc ulf_metal_read_cells {path} {
  set cells [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set cells {*}$line
    }
  }
  close $file
  if {[dict size $cells] == 0} {
    utl::error FLW 980 "No cells in $path."
  }
  return $cells
}

# Compare the cells with their start: counts of added, removed, resized, moved and rewired cells, and the first of
# each, where a rewired cell is one whose nets changed on a pin other than those that the edits name
proc ulf_metal_compare {start now edited_pins} {
  set counts [dict create added 0 removed 0 resized 0 moved 0 rewired 0]
  set examples {}
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      dict incr counts added
      lappend examples "added $name"
      continue
    }
    lassign [dict get $start $name] master location orient nets
    lassign $state now_master now_location now_orient now_nets
    if {$master ne $now_master} {
      dict incr counts resized
      lappend examples "resized $name from $master to $now_master"
      continue
    }
    if {$location ne $now_location || $orient ne $now_orient} {
      dict incr counts moved
      lappend examples "moved $name from $location $orient to $now_location $now_orient"
    }
    if {$nets ne $now_nets} {
      set inst [ulf_metal_find_inst $name]
      set index 0
      foreach iterm [$inst getITerms] {
        set pin [ulf_metal_pin_name $iterm]
        if {[lindex $nets $index] ne [lindex $now_nets $index] && $pin ni $edited_pins} {
          dict incr counts rewired
          lappend examples "rewired $pin from '[lindex $nets $index]' to '[lindex $now_nets $index]'"
        }
        incr index
      }
    }
  }
  dict for {name state} $start {
    if {![dict exists $now $name]} {
      dict incr counts removed
      lappend examples "removed $name"
    }
  }
  return [list $counts [lrange $examples 0 19]]
}

# Signature of every signal net's wires, to count the nets that the router changed
proc ulf_metal_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    set data {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire count]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set wires [$net getName] $data
  }
  return $wires
}

# Names of the signal nets whose wires differ from the start
proc ulf_metal_rerouted {start now} {
  set names {}
  dict for {name data} $now {
    if {![dict exists $start $name] || [dict get $start $name] ne $data} {
      lappend names $name
    }
  }
  dict for {name data} $start {
    if {![dict exists $now $name] && $data ne ""} {
      lappend names $name
    }
  }
  return $names
}

# Tell whether an output pin drives anything, since synthesis leaves the unused tie of an ID pair on a net of its own
proc ulf_metal_joined {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}]
}
