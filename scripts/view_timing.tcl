# Top timing behind the partitions, through the partition's timing view or flat

foreach variable {VIEW_CHECK VIEW_DELAY VIEW_SIDE VIEW_TSV} {
  if {![info exists ::env($variable)]} {
    puts "view_timing: FAIL $variable is not set"
    exit 1
  }
}
set check $::env(VIEW_CHECK)
proc view_fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}
set delay $::env(VIEW_DELAY)
if {$delay eq "min"} {
  set kind hold
} elseif {$delay eq "max"} {
  set kind setup
} else {
  view_fail "VIEW_DELAY is $delay, not min or max"
}

set side $::env(VIEW_SIDE)
if {$side eq "flat"} {
  # The flat design, as the flat sessions load it
  source [file join [file dirname [file normalize [info script]]] flat_load.tcl]
} elseif {$side eq "view"} {
  # The top with the partition's view of the corner, on the top's own netlist and parasitics
  set root [file dirname [file dirname [file normalize [info script]]]]
  source $root/flow/common/corner_libs.tcl
  foreach variable {VIEW_LIB VIEW_TOP_NETLIST VIEW_TOP_SPEF FLAT_MODE FLAT_CORNER} {
    if {![info exists ::env($variable)]} {
      view_fail "$variable is not set"
    }
  }
  foreach path [concat [ulf_corner_libs $::env(FLAT_CORNER)] [list $::env(VIEW_LIB)]] {
    if {![file isfile $path]} {
      view_fail "missing $path"
    }
    read_liberty $path
  }
  puts "$check: view $::env(VIEW_LIB)"
  read_verilog $::env(VIEW_TOP_NETLIST)
  if {![link_design cesena_ulf]} {
    view_fail "the top does not link"
  }
  read_spef $::env(VIEW_TOP_SPEF)
  foreach {variable global} {FLAT_WORD_REFERENCE ::ulf_word_reference FLAT_SC_REFERENCE ::ulf_sc_reference} {
    if {[info exists ::env($variable)]} {
      set $global $::env($variable)
    }
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/cesena_ulf_$::env(FLAT_MODE).sdc
  set_propagated_clock [all_clocks]
} else {
  view_fail "VIEW_SIDE is $side, not flat or view"
}

# Pins of the four instances, as hierarchical pins flat and as macro pins through the view
set outputs {}
set inputs {}
foreach instance {u_group0 u_group1 u_group2 u_group3} {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {$direction eq "input"} {
      lappend inputs $pin
    }
  }
}
if {[llength $outputs] == 0} {
  view_fail "no partition output pins"
}

# Worst path to each endpoint through them, with its data arrival and capture clock arrival
set ends [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $ends] == 0} {
  view_fail "no $kind path leaves a partition"
}
set out [open $::env(VIEW_TSV) w]
puts $out [join {endpoint startpoint slack arrival clock_arrival} "\t"]
foreach end $ends {
  set clock_path [$end target_clk_path]
  puts $out [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [format %.4f [get_property $end slack]] [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
    [format %.4f [expr {[$clock_path arrival] * 1e9}]]] "\t"]
}
close $out
set done "$side, [llength $outputs] partition output pins, [llength $ends] $kind ends in $::env(VIEW_TSV)"

# Worst slack at each partition input pin where asked. Through the view it is the pin's own check, so pins that
# have none (clk_word) are left out. Flat it is the worst of the leaf pins inside the instance on the pin's net,
# because a hierarchical pin carries no slack itself.
if {[info exists ::env(VIEW_INPUTS_TSV)]} {
  if {[llength $inputs] == 0} {
    view_fail "no partition input pins"
  }
  set slacks {}
  if {$side eq "view"} {
    foreach end [find_timing_paths -path_delay $delay -to $inputs -group_path_count 1000000 -endpoint_path_count 1] {
      dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
  } else {
    foreach pin $inputs {
      set instance [get_full_name [$pin instance]]
      set slack INF
      set loads [[$pin net] connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {[$load is_leaf] && [string first $instance/ [get_full_name $load]] == 0} {
          set load_slack [get_property $load slack_$delay]
          if {$slack eq "INF" || ($load_slack ne "INF" && $load_slack < $slack)} {
            set slack $load_slack
          }
        }
      }
      $loads finish
      dict set slacks [get_full_name $pin] $slack
    }
  }
  set out [open $::env(VIEW_INPUTS_TSV) w]
  puts $out [join {pin slack} "\t"]
  dict for {pin slack} $slacks {
    puts $out "$pin\t$slack"
  }
  close $out
  append done ", [dict size $slacks] of [llength $inputs] partition input pins in $::env(VIEW_INPUTS_TSV)"
}
puts "$check: $done"
