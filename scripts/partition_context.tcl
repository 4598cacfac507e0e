# Clock and input transitions at the partition pins of the routed top

set corner $::env(ULF_CORNER)
set views $::env(ULF_GROUP_VIEWS)
source $::env(ULF_ROOT)/flow/common/corner_libs.tcl

# Load one corner, the routed top and its parasitics
foreach lib [list {*}[ulf_corner_libs $corner] $views/ulf_group_$corner.lib] {
  read_liberty $lib
}
read_db $::env(ULF_ODB)
read_spef $::env(ULF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ULF_ROOT)/constraints/cesena_ulf_$::env(ULF_MODE).sdc
report_worst_slack -max -digits 3

# Clock at each partition pin
set arrivals {}
foreach group {u_group0 u_group1 u_group2 u_group3} {
  set pin [get_pins $group/clk_word]
  set slew [get_property $pin slew_max]
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  puts [format "context: %s %s clk_word slew %.3f ns arrival %.3f ns" $corner $group $slew $arrival]
}
puts [format "context: %s clk_word arrival window %.3f to %.3f ns" $corner [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]

# Worst transition on the other partition inputs
set worst 0.0
set worst_pin ""
set slews {}
foreach group {u_group0 u_group1 u_group2 u_group3} {
  foreach pin [get_pins -filter "direction == input" $group/*] {
    if {[get_property $pin name] eq "clk_word"} {
      continue
    }
    set slew [get_property $pin slew_max]
    lappend slews $slew
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set sorted [lsort -real $slews]
puts [format "context: %s %d partition inputs, transition median %.3f ns, 99th percentile %.3f ns, worst %.3f ns at %s" \
  $corner [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] \
  [lindex $sorted [expr {int(0.99 * [llength $sorted])}]] $worst $worst_pin]
