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

# Output pins of the four instances, as hierarchical pins flat and as macro pins through the view
set outputs {}
foreach instance {u_group0 u_group1 u_group2 u_group3} {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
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
puts "$check: $side, [llength $outputs] partition output pins, [llength $ends] $kind ends in $::env(VIEW_TSV)"
