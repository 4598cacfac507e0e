# Flat timing of both levels in one mode and corner

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# Count drivers without parasitics, leaving out outputs that drive no net, such as the tree's dummy loads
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
  if {$pin ne "NULL" && [$pin net] eq "NULL"} {
    incr floating
    continue
  }
  incr unannotated
  if {$unannotated <= 20} {
    puts "flat: unannotated driver $name"
  }
}
puts "flat: $unannotated unannotated drivers, $floating outputs without a net left out"
set found 0
foreach {line count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr found $count
}
if {$found != $unannotated + $floating} {
  puts "flat: FAIL the annotation report counts $found drivers and lists [expr {$unannotated + $floating}]"
  exit 1
}

# Worst paths of each group
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# Summary line of the session
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat: RESULT %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f unannotated %d" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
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
if {[llength $reasons]} {
  puts "flat: FAIL $mode $corner, [join $reasons {, }]"
  exit 1
}
puts "flat: PASS $mode $corner"
