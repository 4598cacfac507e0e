# Flat timing of both levels in one mode and corner

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# Count drivers without parasitics, leaving out outputs that drive no net or a net with no other pin or port, such as
# the tree's dummy loads and the unused tie of each ID pair, which sign-off's extraction leaves out. A hierarchical
# pin counts, so that a partition output stays in the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "flat: FAIL no annotation report"
  exit 1
}
set unannotated 0
set floating 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && ([$pin net] eq "NULL" || [llength [get_pins -quiet -of_objects [$pin net]]] == 1
      && [llength [get_ports -quiet -of_objects [$pin net]]] == 0)} {
    incr floating
    continue
  }
  incr unannotated
  if {$unannotated <= 20} {
    puts "flat: unannotated driver $name"
  }
}
puts "flat: $unannotated unannotated drivers, $floating outputs without a net or a load left out"
set found 0
foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr found $count
}
if {$found != $unannotated + $floating} {
  puts "flat: FAIL the annotation report counts $found drivers and lists [expr {$unannotated + $floating}]"
  exit 1
}

# Stop on a structure that the netlist or constraints do not have, since the figures below would then be empty
proc flat_fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
}

# Give an untimed or infinite figure as null
proc json_number {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.4f $value]
  }
  return null
}

proc json_object {pairs} {
  set items {}
  foreach {key value} $pairs {
    lappend items "[json_string $key]: $value"
  }
  return "{[join $items {, }]}"
}

proc json_array {items} {
  return "\[[join $items {, }]\]"
}

# Worst path of one kind, or an empty string where none is timed
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  return [lindex $ends 0]
}

# Port of a partition, from the net of a leaf pin next to the boundary
proc boundary_pin {pin instance} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set name [get_full_name $net]
  if {[string first "$instance/" $name] != 0} {
    return ""
  }
  set port [string range $name [string length "$instance/"] end]
  return [expr {[dict exists $::partition_ports $port] ? $port : ""}]
}

# Slack and ends of a path, with the partition instance and port where it enters (into) or leaves (out)
proc path_json {end {direction ""}} {
  if {$end eq ""} {
    return null
  }
  set instance ""
  set port ""
  set previous ""
  set last ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set inside ""
    regexp {^(u_group\d+)/} [get_full_name $pin] -> inside
    if {$last ne "" && $instance eq "" && $inside ne $previous} {
      if {$direction eq "into" && $inside ne ""} {
        set instance $inside
        set port [boundary_pin $pin $inside]
      } elseif {$direction eq "out" && $previous ne ""} {
        set instance $previous
        set port [boundary_pin $last $previous]
      }
    }
    set previous $inside
    set last $pin
  }
  set pairs [list \
    slack [json_number [get_property $end slack]] \
    startpoint [json_string [get_full_name [get_property $end startpoint]]] \
    endpoint [json_string [get_full_name [get_property $end endpoint]]]]
  if {$direction ne ""} {
    lappend pairs instance [expr {$instance eq "" ? "null" : [json_string $instance]}]
    lappend pairs port [expr {$port eq "" ? "null" : [json_string $port]}]
  }
  return [json_object $pairs]
}

# Worst paths of each group
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# Write the worst setup and hold paths in full, and copy them into the log
set excerpt $::env(FLAT_EXCERPT)
set out [open $excerpt w]
puts $out "Flat timing of cesena_ulf, mode $mode, corner $corner: worst setup path, then worst hold path\n"
close $out
foreach side {max min} {
  set end [worst_path $side]
  if {$end ne ""} {
    report_checks -path_delay $side -to [get_property $end endpoint] -fields {slew cap fanout} -digits 3 >> $excerpt
  }
}
set in [open $excerpt]
puts [read $in]
close $in

# Summary figures of the session
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set endpoints [sta::endpoint_count]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "flat: RESULT %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f endpoints %d setup_failing %d hold_failing %d unannotated %d" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $endpoints $setup_failing $hold_failing $unannotated]

# Check that every port is in exactly one group or is a clock
proc check_cover {level names members clocks} {
  foreach name $names {
    set count [llength [lsearch -all -exact $members $name]]
    if {$count == 0 && $name ni $clocks} {
      flat_fail "$level port $name is in no port group"
    }
    if {$count > 1} {
      flat_fail "$level port $name is in $count port groups"
    }
  }
}

# Resolve the partition's groups to the pins of its four instances
set instances {u_group0 u_group1 u_group2 u_group3}
lassign [port_groups $root/constraints/ulf_group_common.sdc flat_fail] group_patterns group_clocks
set partition_ports {}
set partition_groups {}
set members {}
foreach {group patterns} $group_patterns {
  set pins {}
  foreach pattern $patterns {
    set matched [get_pins -quiet u_group0/$pattern]
    if {![llength $matched]} {
      flat_fail "partition group $group: $pattern matches no pin of u_group0"
    }
    foreach pin $matched {
      set port [string range [get_full_name $pin] [string length u_group0/] end]
      dict set partition_ports $port $group
      lappend members $port
      foreach instance $instances {
        set other [get_pins -quiet $instance/$port]
        if {[llength $other] != 1} {
          flat_fail "pin $instance/$port not found"
        }
        lappend pins $other
      }
    }
  }
  dict set partition_groups $group $pins
}
set names {}
foreach pin [get_pins -of_objects [get_cells u_group0]] {
  lappend names [string range [get_full_name $pin] [string length u_group0/] end]
}
check_cover ulf_group $names $members $group_clocks
puts "flat: [dict size $partition_groups] partition port groups cover [llength $members] ports of each instance"

# Resolve the top's groups to its ports
lassign [port_groups $root/constraints/cesena_ulf_common.sdc flat_fail] top_patterns top_clocks
set top_groups {}
set members {}
foreach {group patterns} $top_patterns {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      flat_fail "top group $group: $pattern matches no port"
    }
    lappend ports {*}$matched
  }
  lappend members {*}[lmap port $ports {get_full_name $port}]
  dict set top_groups $group $ports
}
check_cover cesena_ulf [lmap port [get_ports *] {get_full_name $port}] $members $top_clocks
puts "flat: [dict size $top_groups] top port groups cover [llength $members] ports"

# Worst path into and out of the partitions, over all four instances
set boundary {}
set inputs {}
set outputs {}
foreach {group pins} $partition_groups {
  set direction [get_property [lindex $pins 0] direction]
  dict set group_direction $group $direction
  if {$direction eq "input"} {
    lappend inputs {*}$pins
  } else {
    lappend outputs {*}$pins
  }
}
foreach {direction pins} [list into $inputs out $outputs] {
  set setup [path_json [worst_path max -through $pins] $direction]
  set hold [path_json [worst_path min -through $pins] $direction]
  puts "flat: boundary $direction setup $setup"
  puts "flat: boundary $direction hold $hold"
  lappend boundary [json_object [list direction [json_string $direction] setup $setup hold $hold]]
}

# Slack of each partition port group at the partition pins
set partition_slack {}
foreach {group pins} $partition_groups {
  set direction [dict get $group_direction $group]
  set crossing [expr {$direction eq "input" ? "into" : "out"}]
  set setup [path_json [worst_path max -through $pins] $crossing]
  set hold [path_json [worst_path min -through $pins] $crossing]
  puts "flat: partition group $group setup $setup hold $hold"
  lappend partition_slack [json_object [list group [json_string $group] direction [json_string $direction] \
    pins [expr {[llength $pins] / [llength $instances]}] setup $setup hold $hold]]
}

# Slack of each top port group at the die pins
set top_slack {}
foreach {group ports} $top_groups {
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [path_json [worst_path max $side $ports]]
  set hold [path_json [worst_path min $side $ports]]
  puts "flat: top group $group setup $setup hold $hold"
  lappend top_slack [json_object [list group [json_string $group] direction [json_string $direction] \
    ports [llength $ports] setup $setup hold $hold]]
}

# Registers of one trigger stage, by name, in the number that four partitions or lanes give
proc stage_cells {pattern expression count} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != $count} {
    flat_fail "trigger field: [llength $found] registers match $expression, expected $count"
  }
  return $found
}

proc data_pins {cells} {
  return [lmap cell $cells {get_pins [get_full_name $cell]/D}]
}

# Trigger field from channel valid pin to lane pin, seven registers and the pins at both ends
set valid_ports [get_ports ch_valid*]
set stages [list \
  [stage_cells {u_group*/u_ingest.hit_valid*} {^u_group\d/u_ingest\.hit_valid\[\d+\]} 64] \
  [stage_cells {u_group*/u_trigger.stage2*} {^u_group\d/u_trigger\.stage2\[\d\]} 32] \
  [stage_cells {u_group*/u_trigger.field*} {^u_group\d/u_trigger\.field\[\d\]} 32] \
  [stage_cells {u_group*/trig_prim*} {^u_group\d/trig_prim\[\d\]} 32] \
  [stage_cells {u_trigger_stage.trigger*} {^u_trigger_stage\.trigger\[\d+\]} 32] \
  [stage_cells {g_lane*.u_lane.payload*} {^g_lane\[\d\]\.u_lane\.payload\[(5[6-9]|6[0-3])\]} 32] \
  [stage_cells {g_lane*.u_lane.lane*} {^g_lane\[\d\]\.u_lane\.lane\[(5[89]|6[0-5])\]} 32]]
set lane_ports {}
foreach port [get_ports lane_data*] {
  if {[regexp {\[(\d+)\]$} [get_full_name $port] -> bit] && $bit % 66 >= 58} {
    lappend lane_ports $port
  }
}
if {[llength $valid_ports] != 64 || [llength $lane_ports] != 32} {
  flat_fail "trigger field: [llength $valid_ports] valid pins and [llength $lane_ports] lane pins, expected 64 and 32"
}
set names {
  "Partition input register" "Trigger primitive" "Pipeline" "Partition output"
  "Top pipeline" "Lane payload" "Lane output"
}
set trigger {}
set from $valid_ports
for {set stage 1} {$stage <= 8} {incr stage} {
  if {$stage <= 7} {
    set cells [lindex $stages [expr {$stage - 1}]]
    set to [data_pins $cells]
    set name [lindex $names [expr {$stage - 1}]]
  } else {
    set cells {}
    set to $lane_ports
    set name "Lane pins"
  }
  set setup [path_json [worst_path max -from $from -to $to]]
  set hold [path_json [worst_path min -from $from -to $to]]
  if {$setup eq "null"} {
    flat_fail "trigger field: no timed path into stage $stage ($name)"
  }
  puts "flat: trigger stage $stage setup $setup hold $hold"
  lappend trigger [json_object [list stage $stage name [json_string $name] setup $setup hold $hold]]
  set from $cells
}

# Verdict
set reasons {}
if {$setup_wns < 0} {
  lappend reasons "negative setup slack"
}
if {$hold_wns < 0} {
  lappend reasons "negative hold slack"
}
if {$unannotated > 0} {
  lappend reasons "$unannotated unannotated drivers"
}
set result [expr {[llength $reasons] ? "FAIL" : "PASS"}]

# Write the figures beside the log
set inputs [json_object [list \
  top_netlist [json_string $::env(FLAT_TOP_NETLIST)] group_netlist [json_string $::env(FLAT_GROUP_NETLIST)] \
  top_spef [json_string $::env(FLAT_TOP_SPEF)] group_spef [json_string $::env(FLAT_GROUP_SPEF)] \
  spef [json_string $::env(FLAT_SPEF)] \
  sdc [json_string $sdc] clock_tree_built $::clock_tree_built]]
set summary [json_object [list \
  setup_wns [json_number $setup_wns] setup_tns [json_number $setup_tns] \
  hold_wns [json_number $hold_wns] hold_tns [json_number $hold_tns] \
  endpoints $endpoints setup_failing $setup_failing hold_failing $hold_failing \
  unannotated $unannotated]]
set out [open $::env(FLAT_JSON) w]
puts $out [json_object [list \
  mode [json_string $mode] corner [json_string $corner] inputs $inputs summary $summary \
  boundary [json_array $boundary] trigger [json_array $trigger] \
  partition_groups [json_array $partition_slack] top_groups [json_array $top_slack] \
  result [json_string $result] reasons [json_array [lmap reason $reasons {json_string $reason}]]]]
close $out
puts "flat: wrote $::env(FLAT_JSON)"

if {$result eq "FAIL"} {
  puts "flat: FAIL $mode $corner, [join $reasons {, }]"
  exit 1
}
puts "flat: PASS $mode $corner"
