# Derated check arcs of a timing model

# Margin of every input check as write_timing_model defines it, the worst over the ends of one input edge. The
# inputs must be timed from the ideal clock edge, which a propagated clock with no source latency gives.
proc ulf_check_margins {inputs} {
  set margins [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {min max} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          if {[$end target_clk] eq "NULL" || [$end target_clk] eq ""} {
            continue
          }
          set data [$end data_arrival_time]
          set clock [$end target_clk_delay]
          set check [$end margin]
          set value [expr {$side eq "min" ? $clock - $data + $check : $data - $clock + $check}]
          set key [list $name $side $edge [get_name [$end target_clk]]]
          if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
            dict set margins $key $value
          }
        }
      }
    }
  }
  return $margins
}

# Values of the model's scalar setup and hold arcs, as a list of {line key value clock_pin}
proc ulf_check_values {lines} {
  set found {}
  set pin ""
  set side ""
  set edge ""
  set related ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set side ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(hold|setup)_rising;} $line -> kind]} {
      set side [expr {$kind eq "hold" ? "min" : "max"}]
    } elseif {[regexp {^\s*timing_type\s*:\s*((setup|hold|recovery|removal)_\w+);} $line -> kind]} {
      utl::error FLW 995 "Check arc $kind of $pin is not taken again with the derates."
    } elseif {[regexp {^\s*timing_type} $line]} {
      set side ""
    } elseif {$side ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> name template]} {
      if {$template ne "scalar"} {
        utl::error FLW 990 "Check arc of $pin has the table $template, not a scalar."
      }
      set edge $name
    } elseif {$side ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);$} $line -> value]} {
      lappend found [list $index [list $pin $side $edge] $value $related]
    }
    incr index
  }
  return $found
}

# Replace the model's check arcs by the same margins with the derates in force. The margins are first taken with
# the derates removed and must then equal the model's own values, which checks the method on every view. The
# session keeps no derates afterwards.
proc ulf_derate_checks {text} {
  set lines [split $text "\n"]
  set arcs [ulf_check_values $lines]
  if {[llength $arcs] == 0} {
    utl::error FLW 991 "The model has no check arcs."
  }

  # Time each checked input from the ideal edge of the clock of its arcs
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] $clock
    }
  }
  set delays [dict create]
  set position 0
  foreach arc $arcs {
    lassign $arc index key value related
    if {![dict exists $clock_of $related]} {
      utl::error FLW 994 "No clock on $related, the related pin of [lindex $key 0]."
    }
    dict set delays [lindex $key 0] $related 1
    lset arcs $position 1 [list {*}$key [get_name [dict get $clock_of $related]]]
    incr position
  }
  set inputs {}
  dict for {name related_pins} $delays {
    set port [get_ports $name]
    lappend inputs $port
    set add {}
    foreach related [dict keys $related_pins] {
      set_input_delay 0.0 -clock [dict get $clock_of $related] {*}$add $port
      set add -add_delay
    }
  }

  # Take the margins with the constraints' derates
  set derated [ulf_check_margins $inputs]

  # Take them again without derates and compare with the model
  unset_timing_derate
  set plain [ulf_check_margins $inputs]
  set worst 0.0
  foreach arc $arcs {
    lassign $arc index key value related
    if {![dict exists $plain $key] || ![dict exists $derated $key]} {
      utl::error FLW 992 "No path for the check arc $key."
    }
    set difference [expr {abs([sta::time_sta_ui [dict get $plain $key]] - $value)}]
    set worst [expr {max($worst, $difference)}]
  }
  if {$worst > 1e-4} {
    utl::error FLW 993 "Margins without derates differ from the model's arcs by up to [format %.5f $worst] ns."
  }
  puts "views: [llength $arcs] check arcs taken again, within [format %.6f $worst] ns of the model without derates"

  # Write the derated margins into the arcs
  set largest 0.0
  foreach arc $arcs {
    lassign $arc index key value related
    set margin [sta::time_sta_ui [dict get $derated $key]]
    set largest [expr {max($largest, $margin - $value)}]
    set line [lindex $lines $index]
    regsub {"[-0-9.eE+]+"} $line [format {"%.5f"} $margin] line
    lset lines $index $line
  }
  puts "views: check arcs derated, the largest by [format %.4f $largest] ns"
  return [join $lines "\n"]
}

# Transition limit of each input of the level at this corner: the smaller of the rising and falling transitions
# that the level's own constraints give at the pin, from their driving cell and load and the pin's own net, scaled
# down by the given factor and rounded down to 1 ps. The session must hold those drivers and loads.
proc ulf_pin_limits {scale} {
  set limits [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || min($rise, $fall) <= 0.0} {
      utl::error FLW 997 "Input $name has no transition from its driving cell ($rise, $fall)."
    }
    dict set limits $name [format %.3f [expr {floor(1000.0 * $scale * min($rise, $fall)) / 1000.0}]]
  }
  return $limits
}

# Give every input pin of a model its transition limit from a dictionary of pin and limit, except the supplies, which
# the model writes as plain inputs
proc ulf_input_limits {text limits supplies} {
  set limited ""
  set count 0
  set start 0
  set pattern {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input\s*;}
  set lowest ""
  set highest ""
  while {[regexp -indices -start $start $pattern $text match name]} {
    set pin [string range $text {*}$name]
    if {$pin in $supplies} {
      append limited [string range $text $start [lindex $match 1]]
      set start [expr {[lindex $match 1] + 1}]
      continue
    }
    if {![dict exists $limits $pin]} {
      utl::error FLW 996 "Input $pin of the model has no transition limit."
    }
    set limit [dict get $limits $pin]
    append limited [string range $text $start [lindex $match 1]] "\n      max_transition : $limit;"
    set start [expr {[lindex $match 1] + 1}]
    incr count
    if {$lowest eq "" || $limit < [lindex $lowest 0]} {
      set lowest [list $limit $pin]
    }
    if {$highest eq "" || $limit > [lindex $highest 0]} {
      set highest [list $limit $pin]
    }
  }
  append limited [string range $text $start end]
  if {$count != [dict size $limits]} {
    utl::error FLW 998 "The model has $count input pins and the level [dict size $limits] inputs."
  }
  puts "views: transition limits on $count inputs, from [join $lowest { ns at }] to [join $highest { ns at }]"
  return $limited
}
