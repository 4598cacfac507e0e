# Scan chain order by clock leaf

source $::env(ULF_ROOT)/flow/common/scan_procs.tcl

set block [ord::get_db_block]
set chain_count 4

# Walk a chain back from scan_out to scan_in through flops and repeaters, returning its flops from scan_in on and
# the repeaters on its links, nearest the scan data pins first
proc ulf_scan_trace {block c} {
  set net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set flops {}
  set repeaters {}
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 960 "Scan chain $c is broken at an unconnected pin."
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {"scan_in\[$c\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
        utl::error FLW 961 "Scan chain $c is broken at net [$net getName], which has no driver."
      }
      return [list [lreverse $flops] $repeaters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 962 "Scan chain $c meets [$inst getName] twice."
    }
    dict set seen [$inst getName] 1
    if {[string match sg13g2_sdf* $master] && $pin eq "Q"} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      if {![ulf_is_scan_buffer $inst]} {
        lappend repeaters $inst
      }
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 963 "Scan chain $c meets $master [$inst getName]/$pin."
    }
  }
}

# Follow a clock pin up through tree buffers, inverters and clock gates, returning the nets from the root down.
# The nets of the top's trunk and spine are left out, so that every tap counts as a branch of the clock root. The
# balance step after the tree aligns the taps alike, and keeping the serial trunk's stages whole made one chain end
# with a 2.4 mm link back to its scan_out pin.
proc ulf_scan_clock_path {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_(trunk|spine)_} [[$driver getInst] getName]]} {
      set nets [linsert $nets 0 [$net getName]]
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

# Count the changes of leaf clock net along a chain, and sum the Manhattan lengths from each Q to the next SCD in um
proc ulf_scan_measure {flops} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set crossings 0
  set length 0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    if {[[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
      incr crossings
    }
    lassign [[$previous findITerm Q] getAvgXY] found x0 y0
    lassign [[$inst findITerm SCD] getAvgXY] found x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $crossings [expr {$length / double($units)}]]
}

# Visit points nearest first from a start point, returning their indices
proc ulf_scan_nearest {start points} {
  lassign $start x y
  set left {}
  for {set k 0} {$k < [llength $points]} {incr k} {
    lappend left $k
  }
  set order {}
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0.0
    set position 0
    foreach k $left {
      lassign [lindex $points $k] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set k [lindex $left $best]
    lappend order $k
    lassign [lindex $points $k] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

# Shorten a path of points with fixed ends by reversing any stretch that shortens it, until none does, returning
# the new order of the inner points as their indices
proc ulf_scan_untangle {points} {
  set count [expr {[llength $points] - 2}]
  set path {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend path $k
  }
  set path [concat 0 $path [expr {$count + 1}]]
  set px [lmap point $points {lindex $point 0}]
  set py [lmap point $points {lindex $point 1}]
  for {set pass 0} {$pass < 200} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      set ax [lindex $px [expr {$i - 1}]]
      set ay [lindex $py [expr {$i - 1}]]
      set bx [lindex $px $i]
      set by [lindex $py $i]
      set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set cx [lindex $px $j]
        set cy [lindex $py $j]
        set dx [lindex $px [expr {$j + 1}]]
        set dy [lindex $py [expr {$j + 1}]]
        set gain [expr {$ab + abs($dx - $cx) + abs($dy - $cy)
          - abs($cx - $ax) - abs($cy - $ay) - abs($dx - $bx) - abs($dy - $by)}]
        if {$gain > 1e-6} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set px [lreplace $px $i $j {*}[lreverse [lrange $px $i $j]]]
          set py [lreplace $py $i $j {*}[lreverse [lrange $py $i $j]]]
          set bx [lindex $px $i]
          set by [lindex $py $i]
          set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap k [lrange $path 1 end-1] {expr {$k - 1}}]
}

# Walk flops from a start point to a finish point, nearest first, then shortened
proc ulf_scan_walk {places start finish flops} {
  set flops [lmap k [ulf_scan_nearest $start [lmap inst $flops {dict get $places $inst}]] {lindex $flops $k}]
  set points [concat [list $start] [lmap inst $flops {dict get $places $inst}] [list $finish]]
  return [lmap k [ulf_scan_untangle $points] {lindex $flops $k}]
}

# Order flops from a start point to a finish point by their clock tree below a depth, visiting each leaf net once
# and each branch whole, in the order of their centres, each towards the next. Inside a branch whose deepest leaf is
# at most six nets down, the leaves are ordered freely, since keeping its sub-branches whole as well lengthened the
# chains by a tenth and saved no hold buffer at either level.
proc ulf_scan_tree {places paths start finish flops depth} {
  set height 0
  foreach inst $flops {
    set height [expr {max($height, [llength [dict get $paths $inst]] - 1 - $depth)}]
  }
  set groups [dict create]
  foreach inst $flops {
    set path [dict get $paths $inst]
    if {($depth >= 0 && $height <= 6) || [llength $path] == $depth + 1} {
      dict lappend groups [list leaf [lindex $path end]] $inst
    } else {
      dict lappend groups [list branch [lindex $path [expr {$depth + 1}]]] $inst
    }
  }
  set keys [dict keys $groups]
  if {[llength $keys] == 1 && [lindex $keys 0 0] eq "branch"} {
    return [ulf_scan_tree $places $paths $start $finish $flops [expr {$depth + 1}]]
  }

  # Put the groups in order by their centres
  set centres {}
  foreach key $keys {
    set x 0.0
    set y 0.0
    foreach inst [dict get $groups $key] {
      lassign [dict get $places $inst] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength [dict get $groups $key]]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  set visits [ulf_scan_nearest $start $centres]
  set points [concat [list $start] [lmap k $visits {lindex $centres $k}] [list $finish]]
  set visits [lmap k [ulf_scan_untangle $points] {lindex $visits $k}]

  # Order each group towards the next
  set order {}
  set current $start
  foreach k $visits next [concat [lrange $visits 1 end] [list ""]] {
    set target [expr {$next eq "" ? $finish : [lindex $centres $next]}]
    set key [lindex $keys $k]
    if {[lindex $key 0] eq "leaf"} {
      lappend order {*}[ulf_scan_walk $places $current $target [dict get $groups $key]]
    } else {
      lappend order {*}[ulf_scan_tree $places $paths $current $target [dict get $groups $key] [expr {$depth + 1}]]
    }
    set current [dict get $places [lindex $order end]]
  }
  return $order
}

# Damage a chain on request, to see the checks fail
set selftest [expr {[info exists ::env(ULF_SCAN_ORDER_SELFTEST)] ? $::env(ULF_SCAN_ORDER_SELFTEST) : ""}]
if {$selftest in {broken loop}} {
  set flops [lindex [ulf_scan_trace $block 0] 0]
  set scan_data [[lindex $flops 10] findITerm SCD]
  $scan_data disconnect
  if {$selftest eq "loop"} {
    $scan_data connect [[[lindex $flops 20] findITerm Q] getNet]
  }
  puts "scan: self-test, chain 0 made $selftest at [[lindex $flops 10] getName]"
}

# Trace the chains and find the clock root of most flops
set chains {}
set removable {}
set paths [dict create]
set root_counts [dict create]
for {set c 0} {$c < $chain_count} {incr c} {
  lassign [ulf_scan_trace $block $c] flops repeaters
  if {[llength $flops] < 2} {
    utl::error FLW 964 "Scan chain $c holds [llength $flops] flops."
  }
  lappend chains $flops
  lappend removable {*}$repeaters
  foreach inst $flops {
    set path [ulf_scan_clock_path $inst]
    dict set paths [$inst getName] $path
    dict incr root_counts [lindex $path 0]
  }
}
set main_root ""
dict for {root count} $root_counts {
  if {$main_root eq "" || $count > [dict get $root_counts $main_root]} {
    set main_root $root
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $paths] != $scan_flops} {
  utl::error FLW 965 "The scan chains hold [dict size $paths] of $scan_flops scan flops."
}

# Order each chain by its clock tree. The first and last flops stay at the ends, so that the chain keeps its ports and
# its last flop, and the flops of other clock roots stay together where they are. The other flops are split into
# those before them and those after, whole leaf nets by their mean place along the present chain.
set units [$block getDbUnitsPerMicron]
set orders {}
foreach flops $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set places [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    dict set places $inst [list $x $y]
  }

  # Sort the flops between the ends into leaf nets and the other roots' flops
  set leaves [dict create]
  set sums [dict create]
  set others {}
  set other_sum 0
  set index 0
  foreach inst $flops {
    if {$inst ne $first && $inst ne $last} {
      set path [dict get $paths [$inst getName]]
      if {[lindex $path 0] eq $main_root} {
        dict lappend leaves [lindex $path end] $inst
        dict incr sums [lindex $path end] $index
      } else {
        lappend others $inst
        incr other_sum $index
      }
    }
    incr index
  }
  set other_mean [expr {[llength $others] > 0 ? double($other_sum) / [llength $others] : [llength $flops]}]
  set before {}
  set after {}
  dict for {leaf members} $leaves {
    if {double([dict get $sums $leaf]) / [llength $members] > $other_mean} {
      lappend after {*}$members
    } else {
      lappend before {*}$members
    }
  }
  set chain_paths [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict set chain_paths $inst [dict get $paths [$inst getName]]
  }

  # Find the path through each stretch, towards the centre of the next
  set stretches {}
  foreach stretch [list $before $others $after] {
    if {[llength $stretch] > 0} {
      lappend stretches $stretch
    }
  }
  set order [list $first]
  foreach stretch $stretches next [concat [lrange $stretches 1 end] [list ""]] {
    set finish [dict get $places $last]
    if {$next ne ""} {
      set x 0.0
      set y 0.0
      foreach inst $next {
        lassign [dict get $places $inst] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set finish [list [expr {$x / [llength $next]}] [expr {$y / [llength $next]}]]
    }
    lappend order {*}[ulf_scan_tree $places $chain_paths [dict get $places [lindex $order end]] $finish $stretch -1]
  }
  lappend order $last
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 966 "Scan chain order holds [llength $order] of [llength $flops] flops."
  }
  lappend orders $order
}

# Swap a flop between two chains on request, to see the membership check fail
if {$selftest eq "membership"} {
  set moved [lindex $orders 0 100]
  lset orders 0 100 [lindex $orders 1 100]
  lset orders 1 100 $moved
  puts "scan: self-test, [$moved getName] swapped into chain 1"
}

# Connect each scan data pin that gets a new neighbour to the Q net of that neighbour
set changes {}
foreach flops $chains order $orders {
  set previous_of [dict create]
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    dict set previous_of [$inst getName] [$previous getName]
  }
  set changed 0
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[dict exists $previous_of [$inst getName]] && [dict get $previous_of [$inst getName]] eq [$previous getName]} {
      continue
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect [ulf_scan_output_net $block $previous]
    incr changed
  }
  lappend changes $changed
}

# Remove the repeaters of the old links that drive nothing now, nearest the scan data pins first
set removed 0
foreach inst $removable {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    continue
  }
  set loads [llength [$output getBTerms]]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}

# Trace the chains again and check their flops, order and ends
set c 0
foreach flops $chains order $orders changed $changes {
  set traced [lindex [ulf_scan_trace $block $c] 0]
  set names [lmap inst $traced {$inst getName}]
  if {[lsort $names] ne [lsort [lmap inst $flops {$inst getName}]]} {
    utl::error FLW 967 "Scan chain $c holds other flops after the new order."
  }
  if {$names ne [lmap inst $order {$inst getName}]} {
    utl::error FLW 968 "Scan chain $c does not follow the new order."
  }
  if {[regexp {(^|\.)stage1(\$|$)} [lindex $names end]]} {
    utl::error FLW 969 "Scan chain $c ends on the synchronizer stage [lindex $names end]."
  }
  lassign [ulf_scan_measure $flops] crossings_before length_before
  lassign [ulf_scan_measure $traced] crossings_after length_after
  set leaves [llength [lsort -unique [lmap inst $traced {[[$inst findITerm CLK] getNet] getName}]]]
  puts [format "scan: chain %d, %d flops on %d leaves, leaf crossings %d -> %d, scan wire %.0f -> %.0f um, %d links changed" \
    $c [llength $traced] $leaves $crossings_before $crossings_after $length_before $length_after $changed]
  incr c
}
puts "scan: $removed repeaters of old scan links removed"
