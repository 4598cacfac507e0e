# Transition repair by resizing, on the parasitics of the first round's routing

# Footprint of each cell in a Liberty file
proc ulf_liberty_footprints {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set footprints [dict create]
  set cell ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*cell_footprint\s*:\s*"?([^";\s]+)"?\s*;} $line -> footprint]} {
      dict set footprints $cell $footprint
    }
  }
  if {[dict size $footprints] == 0} {
    utl::error FLW 956 "No cell footprint in $path."
  }
  return $footprints
}

# Larger drive strengths of a library cell, smallest first: the cells of its library that OpenSTA finds equivalent
# (ports, functions and timing arcs), with the same Liberty footprint and not excluded from use. The footprint keeps
# out the delay cells, which are equivalent to the buffers. The kit gives sg13g2_nand2b_1 and sg13g2_nand2b_2
# footprints of their own, so those two are not swapped.
proc ulf_larger_equivalents {current} {
  set library [$current liberty_library]
  set path [get_property $library filename]
  if {![dict exists $::ulf_footprints $path]} {
    dict set ::ulf_footprints $path [ulf_liberty_footprints $path]
  }
  set footprints [dict get $::ulf_footprints $path]
  set name [get_name $current]
  set footprint [expr {[dict exists $footprints $name] ? [dict get $footprints $name] : ""}]
  set area [get_property $current area]
  set candidates {}
  foreach cell [get_lib_cells [get_name $library]/*] {
    set other [get_name $cell]
    if {$other eq $name || ![sta::equiv_cells $current $cell] || [get_property $cell dont_use]} {
      continue
    }
    if {![dict exists $footprints $other] || [dict get $footprints $other] ne $footprint} {
      continue
    }
    if {[get_property $cell area] > $area} {
      lappend candidates [list [get_property $cell area] $other]
    }
  }
  return [lmap candidate [lsort -real -index 0 [lsort -index 1 $candidates]] {lindex $candidate 1}]
}
set ulf_footprints [dict create]

# Transition and capacitance of each pin of a net against its limit, and setup and hold slack of each pin
proc ulf_net_checks {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -max_count 100000 -digits 4 -no_line_splits
  set report [sta::redirect_string_end]
  set checks [dict create]
  set section ""
  foreach line [split $report "\n"] {
    if {$line in {"max slew" "max capacitance"}} {
      set section [lindex $line 1]
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit value slack] || $section eq ""} {
      if {[regexp {^\S+\s+[0-9]} $line]} {
        utl::error FLW 957 "Unread check report line: $line"
      }
      continue
    }
    dict set checks $section $name [list $value $limit]
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        dict set checks $kind [get_full_name $pin] $slack
      }
    }
  }
  return $checks
}

# First check of a net that a resize breaks: a transition or capacitance that passes (1 - margin) of its limit and did
# not before, or one that was over and grows, or a setup or hold slack that turns negative, or was and falls
# Count a change of under 0.0005 (ns or pF) as none, since the report rounds to 0.0001
proc ulf_broken_check {before after margin} {
  foreach section {slew capacitance} {
    if {![dict exists $after $section]} {
      continue
    }
    dict for {pin check} [dict get $after $section] {
      lassign $check value limit
      set bound [expr {(1.0 - $margin) * $limit}]
      if {$value <= $bound} {
        continue
      }
      set old [expr {[dict exists $before $section $pin] ? [lindex [dict get $before $section $pin] 0] : 0.0}]
      if {$old <= $bound || $value > $old + 0.0005} {
        return [format "%s %s to %.3f of %.3f" $pin $section $value $limit]
      }
    }
  }
  foreach kind {setup hold} {
    if {![dict exists $after $kind]} {
      continue
    }
    dict for {pin slack} [dict get $after $kind] {
      if {$slack >= 0.0} {
        continue
      }
      set old [expr {[dict exists $before $kind $pin] ? [dict get $before $kind $pin] : 0.0}]
      if {$old >= 0.0 || $slack < $old - 0.0005} {
        return [format "%s %s slack to %.3f ns" $pin $kind $slack]
      }
    }
  }
  return ""
}

# Signal nets into the input pins of a cell
proc ulf_input_nets {cell} {
  set nets {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Resize the driver of each pin whose transition passes (1 - margin) of its limit, to the smallest cell of the same
# function that brings it within. The first round repairs transitions with repair_design on the parasitics of the
# routed layout, where the nets that it makes have none: in release 1.6's first run it put an sg13g2_buf_1 at the
# driver of two loads 400 um away, and sign-off read 1.0 ns at an SRAM pin limited to 0.595 ns. Here the nets carry
# sign-off's extraction of that routing, and a resized cell keeps its nets, so each choice is timed on real
# parasitics. No buffer is added, since its nets would have none. Fails on a report line it cannot read.
# A larger cell also loads the nets into its inputs. A size that breaks a check on one of those nets, at the same
# margin, is not taken, nor is any larger one: the cell keeps the largest size below it, or its own.
proc ulf_resize_slew_drivers {margin skip_masters} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 100000 -digits 4 -no_line_splits
  set report [sta::redirect_string_end]
  set targets [dict create]
  set checked 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} {
      if {[regexp {^\S+\s+[0-9]} $line]} {
        utl::error FLW 950 "Unread transition report line: $line"
      }
      continue
    }
    incr checked
    if {$slew <= (1.0 - $margin) * $limit} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "eco: $name over [expr {1.0 - $margin}] of its transition limit, driven from a port, left"
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $skip_masters} {
      puts "eco: $name over [expr {1.0 - $margin}] of its transition limit, driven from [$inst getName], left"
      continue
    }
    dict lappend targets [$inst getName] [list $name $limit]
  }
  if {$checked == 0} {
    utl::error FLW 951 "No pin in the transition report."
  }

  set resized 0
  set limited 0
  dict for {name loads} $targets {
    set cell [get_cells $name]
    set current [get_property $cell liberty_cell]
    set candidates [ulf_larger_equivalents $current]
    if {$candidates eq ""} {
      puts "eco: $name ([get_name $current]) has no larger cell of its function, left"
      continue
    }

    # Check the nets into the cell before and after each size
    set inputs [ulf_input_nets $cell]
    set before [dict create]
    foreach net $inputs {
      dict set before [get_full_name $net] [ulf_net_checks $net]
    }
    set chosen ""
    set broken ""
    foreach master $candidates {
      replace_cell $cell $master
      foreach net $inputs {
        set broken [ulf_broken_check [dict get $before [get_full_name $net]] [ulf_net_checks $net] $margin]
        if {$broken ne ""} {
          set broken "$master would take $broken"
          break
        }
      }
      if {$broken ne ""} {
        replace_cell $cell [expr {$chosen eq "" ? [get_name $current] : $chosen}]
        break
      }
      set chosen $master
      set within 1
      foreach load $loads {
        lassign $load pin limit
        if {[get_property [get_pins $pin] slew_max] > (1.0 - $margin) * $limit} {
          set within 0
        }
      }
      if {$within} {
        break
      }
    }
    if {$broken ne ""} {
      incr limited
      if {$chosen eq ""} {
        puts "eco: $name ([get_name $current]) left, since $broken"
        continue
      }
      puts "eco: $name held at $chosen, since $broken"
    }
    set worst [lindex [lsort -real [lmap load $loads {get_property [get_pins [lindex $load 0]] slew_max}]] end]
    puts [format "eco: %s %s to %s, worst load transition %.3f ns" $name [get_name $current] $chosen $worst]
    incr resized
  }
  puts "eco: $checked pins read, [dict size $targets] drivers over [expr {1.0 - $margin}] of a load's limit, $resized resized"
  puts "eco: $limited of the [dict size $targets] drivers left or held smaller for the nets into them"
}
