# Scan chains of the top

source $::env(ULF_ROOT)/flow/common/scan_stitch.tcl

# Move the flops of other clock roots from the end of their chain to its far turn, so that the chain still ends on
# a word-clock flop beside its scan_out pin on the east edge, and no output port reads a slow-control register
set reordered {}
set moved 0
foreach chain $chains {
  set main {}
  set other {}
  foreach inst $chain {
    if {[ulf_clock_root $inst] eq $main_root} {
      lappend main $inst
    } else {
      lappend other $inst
    }
  }
  if {[llength $other] > 0} {
    set turn [expr {[llength $main] / 2}]
    set chain [concat [lrange $main 0 [expr {$turn - 1}]] $other [lrange $main $turn end]]
    incr moved [llength $other]
  }
  set last [expr {[llength $chain] - 1}]
  set i $last
  while {$i > 0 && [ulf_first_stage [lindex $chain $i]]} {
    incr i -1
  }
  if {$i != $last} {
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
  }
  lappend reordered $chain
}
puts "scan: $moved flops of other clock roots moved to the far turn of their chain"

# Stitch the chains again in their new order
set c 0
foreach chain $reordered {
  set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [ulf_scan_output_net $block $inst]
  }
  ulf_free_output $block "scan_out\[$c\]"
  [$block findBTerm "scan_out\[$c\]"] connect $previous
  puts "scan: chain $c has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr c
}
