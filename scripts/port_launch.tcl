# Top launch into the partition input pins

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

proc launch_fail {message} {
  puts "launch: FAIL $message"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Take the output folder and the partition's sign-off record of this mode and corner
foreach variable {LAUNCH_RECORD LAUNCH_OUTPUT} {
  if {![info exists ::env($variable)]} {
    launch_fail "$variable is not set"
  }
}
set record [flat_file $::env(LAUNCH_RECORD)]
set output $::env(LAUNCH_OUTPUT)
file mkdir $output
set selftest [expr {[info exists ::env(LAUNCH_SELFTEST_BAD)] ? $::env(LAUNCH_SELFTEST_BAD) : ""}]
if {$selftest ni {"" arrival record}} {
  launch_fail "LAUNCH_SELFTEST_BAD is $selftest, not arrival or record"
}

# Spoil one -min input delay of a copy of the record, for the self-test
if {$selftest eq "record"} {
  set in [open $record]
  set text [read $in]
  close $in
  if {![regsub {(\nsdc\tset_input_delay\t)[^\t]+(\t[^\n]*\t-min\t)} $text {\1none\2} text]} {
    launch_fail "no -min input delay to spoil in $record"
  }
  set record [file join $output bad_record.tsv]
  set out [open $record w]
  puts -nonewline $out $text
  close $out
  puts "launch: self-test, reading $record with one -min input delay spoiled"
}

# Read the partition's -min input delays, reference pin, case analysis, and hold and removal slacks from its ports
set budgets {}
set port_slacks {}
set references {}
set held {}
set mode_seen 0
set in [open $record]
set number 0
while {[gets $in line] >= 0} {
  incr number
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "call" && [string match "*/ulf_group_$mode.sdc:*" [lindex $fields 2]]} {
    set mode_seen 1
  }
  if {[lrange $fields 0 1] eq {slack min} && [lindex $fields 2] in {hold removal}} {
    lassign [lrange $fields 4 6] value endpoint start
    if {![string is double -strict $value] || $endpoint eq "" || $start eq ""} {
      launch_fail "$record line $number: unparsed hold slack '$line'"
    }
    if {[string first / $start] < 0} {
      dict lappend port_slacks $start [list $endpoint $value]
    }
    continue
  }
  if {[lindex $fields 0] ne "sdc"} {
    continue
  }
  switch -- [lindex $fields 1] {
    set_case_analysis {
      lassign [lrange $fields 2 3] value port
      if {$value ni {0 1} || ![regsub {^ports:} $port {} port]} {
        launch_fail "$record line $number: unparsed case analysis '$line'"
      }
      dict set held $port $value
    }
    set_input_delay {
      if {"-min" ni $fields} {
        continue
      }
      set value [lindex $fields 2]
      set clock [lindex $fields [expr {[lsearch -exact $fields -clock] + 1}]]
      set reference [lindex $fields [expr {[lsearch -exact $fields -reference_pin] + 1}]]
      set port [lindex $fields end]
      if {![string is double -strict $value] || "-clock" ni $fields || "-reference_pin" ni $fields ||
          ![regsub {^clocks:} $clock {} clock] || ![regsub {^pins:} $reference {} reference] ||
          ![regsub {^ports:} $port {} port]} {
        launch_fail "$record line $number: unparsed input delay '$line'"
      }
      if {$clock ne "clk_word"} {
        launch_fail "$record line $number: input delay on $clock, which this script does not measure"
      }
      dict set references $reference 1
      if {![dict exists $budgets $port] || $value < [dict get $budgets $port]} {
        dict set budgets $port $value
      }
    }
  }
}
close $in
if {!$mode_seen} {
  launch_fail "$record does not come from ulf_group_$mode.sdc"
}
if {[dict size $references] != 1} {
  launch_fail "$record names [dict size $references] reference pins for clk_word: [dict keys $references]"
}
set reference [lindex [dict keys $references] 0]
puts "launch: [dict size $budgets] partition ports with a -min input delay, reference $reference, [dict size $held] held by case analysis"
puts "launch: [dict size $port_slacks] partition ports start the worst hold or removal path of some endpoint"

# Port groups of the partition
lassign [port_groups $root/constraints/ulf_group_common.sdc launch_fail] groups clocks

# Keep the input groups and check that they cover every data input once
set instances {u_group0 u_group1 u_group2 u_group3}
set input_groups {}
set members {}
foreach {group patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    set matched [get_pins -quiet u_group0/$pattern]
    if {![llength $matched]} {
      launch_fail "partition group $group: $pattern matches no pin of u_group0"
    }
    foreach pin $matched {
      lappend ports [string range [get_full_name $pin] [string length u_group0/] end]
    }
  }
  if {[get_property [get_pins u_group0/[lindex $ports 0]] direction] eq "input"} {
    dict set input_groups $group $ports
    lappend members {*}$ports
  }
}
foreach pin [get_pins -of_objects [get_cells u_group0]] {
  set port [string range [get_full_name $pin] [string length u_group0/] end]
  if {[get_property $pin direction] ne "input" || $port in $clocks} {
    continue
  }
  set count [llength [lsearch -all -exact $members $port]]
  if {$count != 1} {
    launch_fail "input $port is in $count input groups"
  }
}
puts "launch: [dict size $input_groups] input groups cover [llength $members] inputs of each instance"

# Leaf loads of a partition pin inside the instance, and the one leaf pin that drives them
proc pin_loads {pin} {
  set net [[$pin term] net]
  if {$net eq "NULL"} {
    launch_fail "[get_full_name $pin] has no net inside the instance"
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {![$load is_hierarchical] && [get_property $load direction] eq "input"} {
      lappend loads $load
    }
  }
  if {![llength $loads]} {
    launch_fail "[get_full_name $pin] has no load inside the instance"
  }
  return $loads
}

proc pin_driver {pin loads} {
  set drivers {}
  foreach load $loads {
    set edges [[lindex [$load vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        dict set drivers [get_full_name [$edge from_pin]] [$edge from_pin]
      }
    }
    $edges finish
  }
  if {[dict size $drivers] != 1} {
    launch_fail "[get_full_name $pin] has [dict size $drivers] drivers: [dict keys $drivers]"
  }
  return [lindex [dict values $drivers] 0]
}

# Earliest arrival of each data transition at a leaf pin, {clock {rise seconds fall seconds pins names}}, edge time
# removed, with the pins of the earliest path back through its launching clock
proc data_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition min]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [\^v]min (\S+) ([\^v]) (\S+)} $tag -> clock edge next] || $next eq "(clock"} {
          launch_fail "[get_full_name $pin]: unparsed data path tag '$tag'"
        }
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        set time [expr {[$path arrival] - $edge_time}]
        if {![dict exists $found $clock $transition] || $time < [dict get $found $clock $transition]} {
          dict set found $clock $transition $time
          if {![dict exists $found $clock earliest] || $time < [dict get $found $clock earliest]} {
            dict set found $clock earliest $time
            dict set found $clock pins [lmap step [$path pins] {get_full_name $step}]
          }
        }
      }
      $paths finish
    }
  }
  return $found
}

# Early and late arrival of the rising clk_word edge at a clock pin, and the pins of the late path back to the source
proc clock_arrival {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \^(?:min|max) clk_word \^ \(clock prop\)} [$path tag]]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock clk_word] time rise]}]
      if {![dict exists $found $side] || [tcl::mathfunc::$side $time [dict get $found $side]] == $time} {
        dict set found $side $time
        if {$side eq "max"} {
          dict set found pins [lmap step [$path pins] {get_full_name $step}]
        }
      }
    }
    $paths finish
  }
  return $found
}

proc required_clock_arrival {pin} {
  set found [clock_arrival $pin]
  if {![dict exists $found min] || ![dict exists $found max]} {
    launch_fail "[get_full_name $pin] has no propagated clk_word arrival"
  }
  return $found
}

# Pessimism that the flat session removes between a launch path and the clock entry of an instance, at the last
# clock pin that they share; none for a launch from a die pin, whose input delay starts no clock path here
proc shared_pessimism {launch_pins entry_pins} {
  foreach name $launch_pins {
    if {$name in $entry_pins} {
      set shared [required_clock_arrival [sta::find_pin $name]]
      return [expr {[dict get $shared max] - [dict get $shared min]}]
    }
  }
  return 0.0
}

# Disable the driver of one registered input, so that the self-test meets a pin without an arrival
if {$selftest eq "arrival"} {
  set port [lindex [dict get $input_groups registered_inputs] 0]
  set pin [sta::find_pin u_group0/$port]
  set driver [pin_driver $pin [pin_loads $pin]]
  set_disable_timing [get_cells -of_objects $driver]
  puts "launch: self-test, timing through [get_full_name $driver] disabled, which drives u_group0/$port"
}

# Update timing
worst_slack -min
puts "launch: timing updated"

# Reference register, clock entry and mean register arrival of each instance
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[regexp {^(u_group\d)/} [get_full_name $pin] -> instance] &&
      ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend register_pins $instance $pin
  }
}
set instance_lines {}
foreach instance $instances {
  set pin [sta::find_pin $instance/$reference]
  if {$pin eq "NULL"} {
    launch_fail "reference pin $instance/$reference not found"
  }
  set arrival [required_clock_arrival $pin]
  dict set reference_early $instance [dict get $arrival min]
  dict set reference_late $instance [dict get $arrival max]
  set entry [required_clock_arrival [lindex [pin_loads [sta::find_pin $instance/clk_word]] 0]]
  dict set entry_spread $instance [expr {[dict get $entry max] - [dict get $entry min]}]
  dict set entry_pins $instance [dict get $entry pins]
  set total 0.0
  set count 0
  foreach register [dict get $register_pins $instance] {
    set times [clock_arrival $register]
    if {[dict exists $times min]} {
      set total [expr {$total + [dict get $times min]}]
      incr count
    }
  }
  if {!$count} {
    launch_fail "no register of $instance has a clk_word arrival"
  }
  set line [format "%-8s  %6s %6s  %6s %6s  %6s  %5d" $instance \
    [ns [dict get $entry min]] [ns [dict get $entry max]] [ns [dict get $arrival min]] [ns [dict get $arrival max]] \
    [ns [expr {$total / $count}]] $count]
  lappend instance_lines $line
}

# Least difference between the flat hold or removal slack and the partition's own, over the endpoints where the
# partition's worst such path starts at this port; this is the -min input delay at which both would agree
proc equivalent_delay {instance port} {
  if {![dict exists $::port_slacks $port]} {
    return -
  }
  set flat {}
  set ends [find_timing_paths -path_delay min -through [sta::find_pin $instance/$port] -endpoint_path_count 1 \
    -group_path_count 1000000]
  foreach end $ends {
    set name [string range [get_full_name [get_property $end endpoint]] [string length $instance/] end]
    set slack [get_property $end slack]
    if {![dict exists $flat $name] || $slack < [dict get $flat $name]} {
      dict set flat $name $slack
    }
  }
  set least ""
  foreach item [dict get $::port_slacks $port] {
    lassign $item endpoint partition_slack
    if {![dict exists $flat $endpoint]} {
      launch_fail "no flat hold or removal path from $instance/$port to $instance/$endpoint, which the partition times"
    }
    set difference [expr {[dict get $flat $endpoint] - $partition_slack}]
    if {$least eq "" || $difference < $least} {
      set least $difference
    }
  }
  return [format %.3f $least]
}

# Figures of every partition input pin
set rows {}
set apart {}
set timed {}
foreach {group ports} $input_groups {
  foreach port $ports {
    foreach instance $instances {
      set pin [sta::find_pin $instance/$port]
      if {$pin eq "NULL"} {
        launch_fail "pin $instance/$port not found"
      }
      set loads [pin_loads $pin]
      set driver [pin_driver $pin $loads]
      set budget [expr {[dict exists $budgets $port] ? [dict get $budgets $port] : "-"}]
      set partition_case [expr {[dict exists $held $port] ? [dict get $held $port] : "-"}]
      set value [sta::pin_sim_logic_value $driver]
      if {$value in {0 1}} {
        lappend apart [list $group $instance/$port "constant $value" $partition_case [get_full_name $driver]]
        continue
      }
      set launch [data_arrivals $driver]
      set clocks [dict keys $launch]
      if {![dict exists $launch clk_word]} {
        if {$budget eq "-"} {
          lappend apart [list $group $instance/$port "no -min input delay" $partition_case [get_full_name $driver]]
          continue
        }
        launch_fail "$instance/$port has no clk_word arrival at its driver [get_full_name $driver] (clocks: $clocks)"
      }
      if {![dict exists $launch clk_word rise] || ![dict exists $launch clk_word fall]} {
        launch_fail "$instance/$port has a clk_word arrival of one transition only at [get_full_name $driver]"
      }
      set first ""
      foreach load $loads {
        set arrivals [data_arrivals $load]
        if {[dict exists $arrivals clk_word] && ($first eq "" || [dict get $arrivals clk_word earliest] < $first)} {
          set first [dict get $arrivals clk_word earliest]
        }
      }
      if {$first eq ""} {
        launch_fail "$instance/$port has no clk_word arrival at its loads"
      }
      set early [dict get $reference_early $instance]
      set rise [expr {[dict get $launch clk_word rise] - $early}]
      set fall [expr {[dict get $launch clk_word fall] - $early}]
      set earliest [expr {min($rise, $fall)}]
      set pessimism [shared_pessimism [dict get $launch clk_word pins] [dict get $entry_pins $instance]]
      set bound [expr {$earliest - [dict get $entry_spread $instance] + $pessimism}]
      set equivalent [equivalent_delay $instance $port]
      set row [list $group $instance $port [get_full_name $driver] [ns $rise] [ns $fall] [ns $earliest] \
        [ns [expr {$first - $early}]] [ns $pessimism] [ns $bound] $equivalent $budget [join $clocks ,]]
      if {$budget eq "-"} {
        lappend apart [list $group $instance/$port "no -min input delay, launch [ns $earliest]" $partition_case \
          [get_full_name $driver]]
        continue
      }
      lappend rows $row
      dict lappend timed $group $row
    }
  }
}
puts "launch: [llength $rows] pins timed, [llength $apart] listed apart"

# Write every pin
set columns {group instance port driver rise fall launch first_load pessimism bound equivalent budget clocks}
set base [file join $output launch_${mode}_$corner]
set out [open $base.tsv w]
puts $out "# Generated by scripts/port_launch.tcl, mode $mode, corner $corner, times in ns from the reference's early arrival"
puts $out [join $columns "\t"]
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out

# Summary of each group, nearest-rank percentile
proc rank {values fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
  return [lindex $values $index]
}

proc median {values} {
  set count [llength $values]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

proc column {rows name} {
  set index [lsearch -exact $::columns $name]
  return [lmap row $rows {lindex $row $index}]
}

# One table line of a group for the figure in a column, with the pin of the least value
proc group_line {group rows name extra} {
  set index [lsearch -exact $::columns $name]
  set values [lsort -real [column $rows $name]]
  set lowest [lindex [lsort -real -index $index $rows] 0]
  set where "[lindex $lowest 1]/[lindex $lowest 2] (from [lindex $lowest 3]"
  if {$name ne "equivalent"} {
    append where ", [expr {[lindex $lowest 4] <= [lindex $lowest 5] ? "rise" : "fall"}]"
  }
  append where ")"
  set figures [list [llength $values] [lindex $values 0] [rank $values 0.01] [median $values] {*}$extra]
  return [format "%-18s %5d %7.3f %7.3f %7.3f[string repeat { %7.3f} [llength $extra]]  %s" $group {*}$figures $where]
}

proc table_head {title extra} {
  lappend ::lines "" $title
  lappend ::lines [format "%-18s %5s %7s %7s %7s[string repeat { %7s} [llength $extra]]  %s" group pins min p1 median \
    {*}$extra "pin with the minimum"]
}

set lines {}
lappend lines "Launch into the ulf_group input pins, mode $mode, corner $corner"
lappend lines "Generated by scripts/port_launch.tcl from [file tail $::env(FLAT_TOP_NETLIST)] of both levels and $record"
lappend lines ""
lappend lines "Clock arrival of each instance in ns: entry early and late, reference register early and late, mean of the registers (early)"
lappend lines [format "%-8s  %6s %6s  %6s %6s  %6s  %5s" instance entry_e entry_l ref_e ref_l mean regs]
lappend lines {*}$instance_lines

# Launch, with the earliest arrival at the loads inside the instance
table_head "Launch: earliest arrival at the top driver less the reference's early arrival, in ns, over four instances" load
foreach group [dict keys $input_groups] {
  if {![dict exists $timed $group]} {
    lappend lines [format "%-18s %5d  none timed" $group 0]
    continue
  }
  set group_rows [dict get $timed $group]
  lappend lines [group_line $group $group_rows launch [list [tcl::mathfunc::min {*}[column $group_rows first_load]]]]
}

# Bound after the clock entry's spread
table_head "Bound: launch less the entry's early-late spread, plus the pessimism shared with the launch clock path, in ns" {}
foreach group [dict keys $timed] {
  lappend lines [group_line $group [dict get $timed $group] bound {}]
}

# Equivalent delay from the slacks, and how far launch and bound exceed it
table_head "Equivalent: flat hold slack less the partition's own, where the partition's worst hold or removal path starts at the port, in ns" \
  {launch> bound>}
foreach group [dict keys $timed] {
  set group_rows [lmap row [dict get $timed $group] {expr {[lindex $row 10] eq "-" ? [continue] : $row}}]
  if {![llength $group_rows]} {
    lappend lines [format "%-18s %5d  no hold or removal path of the partition starts at these ports" $group 0]
    continue
  }
  set launch_excess [tcl::mathfunc::max {*}[lmap row $group_rows {expr {[lindex $row 6] - [lindex $row 10]}}]]
  set bound_excess [tcl::mathfunc::max {*}[lmap row $group_rows {expr {[lindex $row 9] - [lindex $row 10]}}]]
  lappend lines [group_line $group $group_rows equivalent [list $launch_excess $bound_excess]]
}
lappend lines ""
lappend lines "Pins listed apart: [llength $apart]"
foreach item $apart {
  lassign $item group name status partition_case driver
  lappend lines [format "  %-18s %-24s %-34s case in partition %s, driver %s" $group $name $status $partition_case $driver]
}
set out [open $base.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
puts "launch: wrote $base.txt and $base.tsv"
puts "launch: PASS $mode $corner"
