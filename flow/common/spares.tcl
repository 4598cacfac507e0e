# Spare cells

# Each group holds the cells that a small logic fix most often needs. Every input but a flop's clock, reset and scan
# pins is on one of the group's own tie cells, at most 8 pins a tie as elsewhere in the flow, and the scan stitcher
# joins the scan data and the outputs of the flops' scan buffers. Groups sit at the sites in
# flow/LEVEL/spare_sites.tcl, placed before global placement, fixed (FIRM) and dont_touch. The flops are held only
# later, since the scan stitcher, the tree builder and the repairs still have to connect them, and the ECO holds them
# once its last repair is done (flow/common/eco_route.tcl).
set ulf_spare_group {
  inv sg13g2_inv_2 2
  nand2 sg13g2_nand2_1 3
  nor2 sg13g2_nor2_1 3
  a21oi sg13g2_a21oi_1 2
  o21ai sg13g2_o21ai_1 2
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_4 1
  flop sg13g2_sdfrbpq_1 2
}
set ulf_spare_tie_fanout 8

# Each spare flop drives the chain's next link through a buffer of its own beside it, so that the resizer has no
# reason to size the flop for a long link: the flops cannot be held until the ECO's last repair, and two of the top's
# were upsized in release 1.7's run. The buffer is fixed with its group, but held only with the flops once the ECO's
# last repair is done, since hold repair, given a held buffer, stops on the flop's Q (RSZ-3009). The resizer may size
# it, so no other spare stands within the width of the largest buffer to its right: sized over a fixed neighbour, it
# stopped detailed placement (DPL-0033), and left movable, global placement pulled it away from its flop. A fix that
# takes a flop joins its Q, where the buffer stays.
set ulf_spare_scan_buffer sg13g2_buf_2
set ulf_spare_scan_reserve sg13g2_buf_16

source $::env(ULF_ROOT)/flow/$::env(DESIGN_NAME)/spare_sites.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Find the nets that a spare flop joins
proc ulf_most_common {counts} {
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  return $best
}

proc ulf_flop_nets {block clock_net} {
  set resets {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL"} {
      dict incr resets [$reset getName]
    }
  }
  if {[dict size $resets] == 0} {
    utl::error FLW 934 "No scan flop with a reset on clock net [$clock_net getName]."
  }
  return [$block findNet [ulf_most_common $resets]]
}

proc ulf_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 935 "Net $name for the spare flops not found."
  }
  return $net
}

set scan_enable [ulf_find_net $block scan_en]
set word_clock [ulf_find_net $block clk_word]
set clock_nets [dict create word $word_clock]
set reset_nets [dict create word [ulf_flop_nets $block $word_clock]]

# Take the slow-control clock and reset from a register of the slow-control port
if {[info exists ulf_spare_sc_module]} {
  set register "NULL"
  foreach inst [$block getInsts] {
    if {[string match "${ulf_spare_sc_module}.*" [$inst getName]] && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      set register $inst
      break
    }
  }
  if {$register eq "NULL" || [[$register findITerm CLK] getNet] eq $word_clock} {
    utl::error FLW 936 "No slow-control register in $ulf_spare_sc_module."
  }
  dict set clock_nets sc [[$register findITerm CLK] getNet]
  dict set reset_nets sc [[$register findITerm RESET_B] getNet]
}
dict for {domain net} $clock_nets {
  puts "spares: $domain flops on clock [$net getName], reset [[dict get $reset_nets $domain] getName]"
}

# Record the free site ranges of every row, less the cells already placed
set ::ulf_site_width 0
set ::ulf_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ::ulf_site_width [[$row getSite] getWidth]
  lappend ::ulf_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set ::ulf_rows [lsort -integer -index 0 $::ulf_rows]
set row_count [llength $::ulf_rows]
set ::ulf_free [dict create]
for {set r 0} {$r < $row_count} {incr r} {
  lassign [lindex $::ulf_rows $r] y x_min x_max
  dict set ::ulf_free $r [list [list $x_min $x_max]]
}

proc ulf_take {r x_low x_high} {
  set kept {}
  foreach span [dict get $::ulf_free $r] {
    lassign $span low high
    if {$x_high <= $low || $x_low >= $high} {
      lappend kept $span
      continue
    }
    if {$low < $x_low} {
      lappend kept [list $low $x_low]
    }
    if {$x_high < $high} {
      lappend kept [list $x_high $high]
    }
  }
  dict set ::ulf_free $r $kept
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set r 0} {$r < $row_count} {incr r} {
    lassign [lindex $::ulf_rows $r] y x_min x_max orient y_max
    if {[$box yMax] > $y && [$box yMin] < $y_max} {
      ulf_take $r [$box xMin] [$box xMax]
    }
  }
}

# Place a cell at the free sites nearest a point, on a whole site from the row's start, keeping the sites to its right
# free of other spares up to a width in database units
proc ulf_place_near {inst cx cy {reserve 0}} {
  set site_width $::ulf_site_width
  set width [expr {max([[$inst getMaster] getWidth], $reserve)}]
  set best ""
  for {set r 0} {$r < [llength $::ulf_rows]} {incr r} {
    lassign [lindex $::ulf_rows $r] y row_start
    set dy [expr {abs($y - $cy)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span [dict get $::ulf_free $r] {
      lassign $span low high
      if {$high - $low < $width} {
        continue
      }
      set x [expr {min(max($cx - $width / 2, $low), $high - $width)}]
      set x [expr {$row_start + (($x - $row_start + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $high} {
        set x [expr {$row_start + (($high - $width - $row_start) / $site_width) * $site_width}]
      }
      if {$x < $low} {
        continue
      }
      set cost [expr {$dy + abs($x + $width / 2 - $cx)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $r $x]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 937 "No free site for spare [$inst getName]."
  }
  lassign $best cost r x
  lassign [lindex $::ulf_rows $r] y row_start row_end orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  ulf_take $r $x [expr {$x + $width}]
}

proc ulf_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 938 "Net $name exists already."
  }
  return $net
}

# Build each group: its cells, then its ties beside them
set tie_master [$db findMaster sg13g2_tielo]
set scan_buffer_master [$db findMaster $ulf_spare_scan_buffer]
set scan_reserve [[$db findMaster $ulf_spare_scan_reserve] getWidth]
set total 0
set group 0
set held {}
foreach site $ulf_spare_sites {
  lassign $site x_um y_um domain
  if {$domain eq ""} {
    set domain word
  }
  set cx [expr {round($x_um * $units)}]
  set cy [expr {round($y_um * $units)}]
  set prefix [format "ulf_spare_%02d" $group]
  set tied {}
  set members {}
  foreach {kind master_name count} $ulf_spare_group {
    if {$domain ne "word" && $kind ne "flop"} {
      continue
    }
    if {$domain ne "word"} {
      set count 4
    }
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$i"]
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop"} {
          switch $pin {
            CLK {$iterm connect [dict get $clock_nets $domain]; continue}
            RESET_B {$iterm connect [dict get $reset_nets $domain]; continue}
            SCE {$iterm connect $scan_enable; continue}
            SCD continue
          }
        }
        lappend tied $iterm
      }
      if {$kind eq "flop"} {
        set buffer [odb::dbInst_create $block $scan_buffer_master "${prefix}_scan_$i"]
        set q_net [ulf_new_net $block "${prefix}_flop_${i}_q"]
        [$inst findITerm Q] connect $q_net
        [$buffer findITerm A] connect $q_net
        [$buffer findITerm X] connect [ulf_new_net $block "${prefix}_scan_${i}_out"]
        lappend members $buffer
      }
    }
  }

  # Tie the inputs, at most eight pins a tie cell
  set ties {}
  for {set start 0} {$start < [llength $tied]} {incr start $ulf_spare_tie_fanout} {
    set index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$index"]
    set net [ulf_new_net $block "${prefix}_low_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $tied $start [expr {$start + $ulf_spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  # Place the flops first, then the gates and ties around them
  foreach inst [concat $members $ties] {
    ulf_place_near $inst $cx $cy [expr {[string match *_scan_* [$inst getName]] ? $scan_reserve : 0}]
    if {![string match *_flop_* [$inst getName]] && ![string match *_scan_* [$inst getName]]} {
      lappend held $inst
    }
  }
  set size [expr {[llength $members] + [llength $ties]}]
  puts [format "spares: group %s at (%.1f, %.1f) %s, %d cells and %d ties" $prefix $x_um $y_um $domain \
    [llength $members] [llength $ties]]
  incr total $size
  incr group
}

# Place the ID cells, whose nets are held since the floorplan
if {[info exists ulf_id_site]} {
  lassign $ulf_id_site x_um y_um
  set placed 0
  foreach inst [$block getInsts] {
    if {[string match u_register_file.g_revision*.u_id.u_* [$inst getName]]} {
      ulf_place_near $inst [expr {round($x_um * $units)}] [expr {round($y_um * $units)}]
      lappend held $inst
      incr placed
    }
  }
  puts "spares: $placed ID cells at ($x_um, $y_um)"
}

# Join the supplies before holding the cells, since global_connect skips dont_touch cells
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "spares: $group groups, $total cells with their ties, [llength $held] cells held"
