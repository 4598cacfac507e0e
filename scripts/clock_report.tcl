# Clock insertion delay, skew, SRAM clock lead and clock-tree slew

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

if {!$::clock_tree_built} {
  puts "clock: FAIL no clock tree is built, so every clock is ideal"
  exit 1
}
set lead_limit 1.2
set slew_limit [expr {[info exists ::env(FLAT_CLOCK_SLEW_LIMIT)] ? $::env(FLAT_CLOCK_SLEW_LIMIT) : ""}]
set reasons {}
set short_leads 0
worst_slack -max

# Latest arrival of a rising clk_word edge at a pin, in ns
proc arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\sclk_word \^ \(clock prop} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
  }
  return $latest
}

# Print the mean, least, greatest and spread of the arrivals at some pins, less an offset, and return the mean
proc spread {label pins {offset 0.0}} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend times [expr {$time - $offset}]
    }
  }
  if {[llength $times] == 0} {
    puts "clock: FAIL $label has no clk_word arrival"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock: %-34s %6d pins  mean %6.3f  min %6.3f  max %6.3f  spread %6.3f" \
    $label [llength $times] $mean $low $high [expr {$high - $low}]]
  return [list $mean [expr {$high - $low}]]
}

# Sort the register clock pins by level, leaving out the SRAMs
set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set groups [dict create top {}]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[regexp {^(u_group\d)/} $name -> group]} {
    dict lappend groups $group $pin
  } else {
    dict lappend groups top $pin
  }
}

# Insertion delay and skew, flat, at the top's registers and inside each partition from its clock pin
puts "clock: clk_word arrivals in $mode at $corner, in ns"
lassign [spread "flat, every register" [concat {*}[dict values $groups]]] flat_mean flat_spread
lassign [spread "top registers" [dict get $groups top]] top_mean top_spread
set inner_spread 0.0
foreach group [lsort [dict keys $groups]] {
  if {$group eq "top"} {
    continue
  }
  lassign [spread "$group registers" [dict get $groups $group]] mean group_spread
  set entry_pins [get_pins -quiet -of_objects [get_nets $group/clk_word]]
  set entry [tcl::mathfunc::min {*}[lmap pin $entry_pins {
    set time [arrival $pin]
    if {$time eq ""} continue
    set time
  }]]
  puts [format "clock: %-34s entry %.3f" "$group clock pin" $entry]
  spread "$group registers from its pin" [dict get $groups $group] $entry
  set inner_spread [expr {max($inner_spread, $group_spread)}]
}

# Lead of each SRAM clock pin over the mean arrival at the registers on its pins
set least_lead ""
foreach sram $sram_cells {
  set inputs {}
  set outputs {}
  set clocks {}
  foreach pin [get_pins -of_objects $sram] {
    if {[sta::is_clock $pin]} {
      lappend clocks $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::is_clock $pin] && ![string match */*_CLK [get_full_name $pin]] && [llength [$pin vertices]]} {
      lappend registers $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[sta::is_clock $clock_pin]} {
        lappend registers $clock_pin
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    puts "clock: FAIL [get_full_name $sram] has no registers on its pins"
    exit 1
  }
  set register_mean [lindex [spread "registers of [get_full_name $sram]" $registers] 0]
  foreach pin $clocks {
    if {![regexp {/(A|B)_CLK$} [get_full_name $pin]]} {
      continue
    }
    set lead [expr {$register_mean - [arrival $pin]}]
    set verdict [expr {$corner ne "slow" || $lead >= $lead_limit ? "" : " under $lead_limit"}]
    puts [format "clock: %-66s lead %6.3f%s" [get_full_name $pin] $lead $verdict]
    if {$verdict ne ""} {
      incr short_leads
    }
    if {$least_lead eq "" || $lead < $least_lead} {
      set least_lead $lead
    }
  }
}

# Slew at every pin of the clock network
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [llength [$pin vertices]]} {
    lappend clock_pins $pin
  }
}
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
    if {$over <= 20} {
      puts [format "clock: slew %.3f ns over %s ns at %s" $slew $slew_limit [get_full_name $pin]]
    }
  }
}
puts [format "clock: %d clock network pins, worst slew %.3f ns at %s" [llength $clock_pins] $worst_slew $worst_pin]
if {$slew_limit eq ""} {
  puts "clock: no set_max_transition -clock_path in the constraints, so clock slew is reported only"
} elseif {$over > 0} {
  lappend reasons "$over clock network pins over the $slew_limit ns limit"
}
if {$short_leads > 0} {
  lappend reasons "$short_leads SRAM clock pins lead by less than $lead_limit ns"
}

puts [format "clock: RESULT %s %s flat_mean %.3f flat_spread %.3f top_spread %.3f partition_spread %.3f least_sram_lead %.3f worst_slew %.3f over_limit %d" \
  $mode $corner $flat_mean $flat_spread $top_spread $inner_spread $least_lead $worst_slew $over]
if {[llength $reasons]} {
  puts "clock: FAIL $mode $corner, [join $reasons {, }]"
  exit 1
}
puts "clock: PASS $mode $corner"
