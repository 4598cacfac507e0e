# Scan chain stitching by location

source $::env(ULF_ROOT)/flow/common/scan_procs.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count 4

# Place the cells first, against the fixed pins, when the flow skipped this step because every pin is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Measure each scan flop along the scan pins' edge (along) and away from it (depth)
set die [$block getDieArea]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  switch $::env(ULF_SCAN_EDGE) {
    north {
      set along $x
      set depth [expr {[$die yMax] / $units - $y}]
    }
    east {
      set along [expr {[$die yMax] / $units - $y}]
      set depth [expr {[$die xMax] / $units - $x}]
    }
    default {
      utl::error FLW 920 "Unknown scan edge $::env(ULF_SCAN_EDGE)."
    }
  }
  lappend flops [list $along $depth $inst]
}
if {[llength $flops] < 2 * $chain_count} {
  utl::error FLW 921 "Only [llength $flops] scan flops found."
}

# Order a strip of flops in rows of about 20 um, alternating direction
proc ulf_snake {flops outward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 1] / 20.0)}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# Find the net at the root of a flop's clock, through clock gates
proc ulf_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Keep the flops of the most common clock root in the strips, and the others together at one chain's end
set domains {}
foreach flop $flops {
  dict lappend domains [ulf_clock_root [lindex $flop 2]] $flop
}
set main_root ""
dict for {root members} $domains {
  if {$main_root eq "" || [llength $members] > [llength [dict get $domains $main_root]]} {
    set main_root $root
  }
}
set flops [lsort -real -index 0 [dict get $domains $main_root]]
set others {}
dict for {root members} $domains {
  if {$root ne $main_root} {
    puts "scan: [llength $members] flops on clock root $root go to the end of a chain"
    lappend others {*}$members
  }
}

# Split the flops into one strip a chain and run each chain out along one half of its strip and back along the other
set total [llength $flops]
set chains {}
set bounds {}
for {set c 0} {$c < $chain_count} {incr c} {
  set strip [lrange $flops [expr {$c * $total / $chain_count}] [expr {($c + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $strip] / 2}]
  set out [ulf_snake [lrange $strip 0 [expr {$half - 1}]] 1]
  set back [ulf_snake [lrange $strip $half end] 0]
  lappend chains [lmap flop [concat $out $back] {lindex $flop 2}]
  lappend bounds [lindex $strip end 0]
}

# Append the other clock roots' flops to the chain whose strip holds their mean position
if {[llength $others] > 0} {
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $others {lindex $flop 0}]] / [llength $others]}]
  set c 0
  while {$c < $chain_count - 1 && $mean > [lindex $bounds $c]} {
    incr c
  }
  set tail [lmap flop [ulf_snake $others 0] {lindex $flop 2}]
  lset chains $c [concat [lindex $chains $c] $tail]
}

# Keep a synchronizer's first stage off the end of a chain, since its output may be metastable
proc ulf_first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|$)} [$inst getName]]
}
set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set i $last
  while {$i > 0 && [ulf_first_stage [lindex $chain $i]]} {
    incr i -1
  }
  if {$i != $last} {
    set moved [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $moved
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# Take a scan output port off its tie cell and return its net
proc ulf_free_output {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch scan_in[c], the chain's flops and scan_out[c]
set c 0
foreach chain $chains {
  set in_term [$block findBTerm "scan_in\[$c\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $in_term connect $in_net
  }
  set previous $in_net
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
  set last [lindex $chain end]
  puts "scan: chain $c has [llength $chain] flops, from [[lindex $chain 0] getName] to [$last getName]"
  incr c
}
