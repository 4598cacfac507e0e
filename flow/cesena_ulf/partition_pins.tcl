# Partition input transitions at the top

# Transition limit of each input pin of a partition view
proc ulf_view_limits {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set limits [dict create]
  foreach {match pin limit} [regexp -all -inline \
    {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input\s*;\s*max_transition\s*:\s*([0-9.]+)\s*;} $text] {
    dict set limits $pin $limit
  }
  if {[dict size $limits] == 0} {
    utl::error FLW 955 "No input transition limit in $path."
  }
  return $limits
}

# Worst transition at a pin over its edges in one corner of the session
proc ulf_corner_slew {pin corner} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 6]
      if {![string is double -strict $slew]} {
        utl::error FLW 954 "No $corner transition at [get_full_name $pin] ($slew)."
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Drive each partition input whose transition at any of the given corners passes 60% of the pin's own limit in the
# partition's view of that corner from an sg13g2_buf_16 beside the pin. A long top wire into a pin keeps much of its
# transition at fast, where the limit is 41% of the slow one: one pin at 72% of its slow limit passed its fast limit
# (release 1.3). The repair of the flow and of the ECO does not act on the views' pin limits, and a pin whose net the
# partition leaves unbuffered (a mode input under case analysis) has a large capacitance.
proc ulf_sharpen_partition_inputs {corners} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set views [file dirname $::env(ULF_GROUP_LIB_SLOW)]
  set limits [dict create]
  foreach corner $corners {
    dict set limits $corner [ulf_view_limits $views/ulf_group_$corner.lib]
  }
  set step [expr {round(4.0 * $units)}]
  set sharpened 0
  set worst [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ulf_group"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $port eq "clk_word"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/$port]
      set ratio 0.0
      set shares {}
      foreach corner $corners {
        if {![dict exists $limits $corner $port]} {
          utl::error FLW 953 "The $corner view gives $port no transition limit."
        }
        set limit [dict get $limits $corner $port]
        set share [expr {[ulf_corner_slew $pin $corner] / $limit}]
        set ratio [expr {max($ratio, $share)}]
        lappend shares [format "%.1f%% at %s" [expr {100.0 * $share}] $corner]
        if {![dict exists $worst $corner] || $share > [lindex [dict get $worst $corner] 0]} {
          dict set worst $corner [list $share $limit [get_full_name $pin]]
        }
      }
      if {$ratio <= 0.6} {
        continue
      }

      # Step out of the partition across its nearest edge
      lassign [$iterm getAvgXY] found x y
      set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west {set x [expr {[$box xMin] - $step}]}
        east {set x [expr {[$box xMax] + $step}]}
        south {set y [expr {[$box yMin] - $step}]}
        north {set y [expr {[$box yMax] + $step}]}
      }
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_16 -buffer_name eco_pin_slew -net_name eco_pin_sharpened \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      incr sharpened
      puts "eco: [get_full_name $pin] buffered, [join $shares {, }] of its limit"
    }
  }
  dict for {corner found} $worst {
    lassign $found share limit name
    puts [format "eco: worst partition input at %s before buffering is %s, %.3f ns of its %.3f ns limit (%.1f%%)" $corner $name \
      [expr {$share * $limit}] $limit [expr {100.0 * $share}]]
  }
  puts "eco: $sharpened partition inputs over 60% of their transition limit at [join $corners {, }] given a buffer beside the pin"
}
