# Procedures that the scan steps share

# Find or make the net on an output pin
proc ulf_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Net that a flop's scan output drives: its Q, or for a spare flop the output of its scan buffer, which carries the
# chain's link so that the resizer never sizes the flop for it (flow/common/spares.tcl). The buffer's input may
# reach the Q through buffers that the flow added.
proc ulf_scan_output_net {block inst} {
  set q [$inst findITerm Q]
  if {[regexp {^(ulf_spare_\d+)_flop_(\d+)$} [$inst getName] -> group index]} {
    set buffer [$block findInst "${group}_scan_$index"]
    set net [expr {$buffer eq "NULL" ? "NULL" : [[$buffer findITerm A] getNet]}]
    for {set step 0} {$step < 100 && $net ne "NULL" && $net ne [$q getNet]} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        set net NULL
      } else {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$net eq "NULL" || $net ne [$q getNet]} {
      utl::error FLW 943 "Spare flop [$inst getName] has no scan buffer on its Q."
    }
    return [ulf_output_net $block [$buffer findITerm X]]
  }
  return [ulf_output_net $block $q]
}

# Whether a cell is a spare flop's scan buffer, which a chain keeps whatever its order
proc ulf_is_scan_buffer {inst} {
  return [regexp {^ulf_spare_\d+_scan_\d+$} [$inst getName]]
}
