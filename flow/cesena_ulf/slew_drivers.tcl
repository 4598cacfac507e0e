# Transition repair by resizing, on the parasitics of the first round's routing

# Resize the driver of each pin whose transition passes (1 - margin) of its limit, to the smallest cell of the same
# function that brings it within. The first round repairs transitions with repair_design on the parasitics of the
# routed layout, where the nets that it makes have none: in release 1.6's first run it put an sg13g2_buf_1 at the
# driver of two loads 400 um away, and sign-off read 1.0 ns at an SRAM pin limited to 0.595 ns. Here the nets carry
# sign-off's extraction of that routing, and a resized cell keeps its nets, so each choice is timed on real
# parasitics. No buffer is added, since its nets would have none. Fails on a report line it cannot read.
proc ulf_resize_slew_drivers {margin skip_masters} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 100000 -digits 4 -no_line_splits
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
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
  dict for {name loads} $targets {
    set cell [get_cells $name]
    set current [get_property $cell liberty_cell]
    # Drive strengths of one function differ in the kit's names only by their last number
    set candidates {}
    if {[regexp {^(.*)_(\d+)$} [get_name $current] -> base]} {
      foreach equiv [get_lib_cells -quiet */${base}_*] {
        if {![regexp "^${base}_\\d+\$" [get_name $equiv]] || [get_property $equiv dont_use]} {
          continue
        }
        lappend candidates [list [get_property $equiv area] [get_name $equiv]]
      }
    }
    set candidates [lsort -unique $candidates]
    set area [get_property $current area]
    set chosen ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate candidate_area master
      if {$candidate_area <= $area} {
        continue
      }
      replace_cell $cell $master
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
    if {$chosen eq ""} {
      puts "eco: $name ([get_name $current]) has no larger cell of its function, left"
      continue
    }
    set worst [lindex [lsort -real [lmap load $loads {get_property [get_pins [lindex $load 0]] slew_max}]] end]
    puts [format "eco: %s %s to %s, worst load transition %.3f ns" $name [get_name $current] $chosen $worst]
    incr resized
  }
  puts "eco: $checked pins read, [dict size $targets] drivers over [expr {1.0 - $margin}] of a load's limit, $resized resized"
}
