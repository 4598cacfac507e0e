# SRAM clock branches, clock fanout and timing repair

# Order the scan chains by clock leaf
source $::env(ULF_ROOT)/flow/common/scan_reorder.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lead_target 1.3
set branch_estimate 0.25
set fanout_limit 8

# Read the constraints with the tree built, so that arrivals are propagated
set ::clock_tree_built 1
read_sdc $::env(ULF_FLOW_SDC)
estimate_parasitics -placement

# Walk from a clock pin up the tree to the clock port, returning the driving cells from the root down
proc ulf_clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set input "NULL"
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# Find the registers on an SRAM's data pins, from the fan-in of its inputs and the fan-out of its outputs
proc ulf_pin_registers {inst} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] in $::ulf_sram_clock_pins} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [get_pins "$name/[$mterm getName]"]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [get_pins "$name/[$mterm getName]"]
    }
  }
  set registers {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} register]} {
      continue
    }
    if {$register ne "NULL" && [[$register getMaster] isSequential] && [$register findITerm CLK] ne "NULL"} {
      lappend registers $register
    }
  }
  return [lsort -unique $registers]
}

# Latest slow arrival at a clock pin in ns
proc ulf_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Hang each SRAM's clock pins on a buffer of their own, tapped from the deepest tree net that every register
# on its pins shares and that still leaves the clock lead, since a shared path adds no variation between the two
set index 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::ulf_sram_master} {
    continue
  }
  set registers [ulf_pin_registers $sram]
  if {[llength $registers] == 0} {
    utl::error FLW 932 "[$sram getName] has no registers on its pins."
  }
  set arrivals [lmap register $registers {ulf_arrival $register CLK}]
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Find the tree cells on every register's path
  set shared [ulf_clock_chain [[lindex $registers 0] findITerm CLK]]
  foreach register [lrange $registers 1 end] {
    set chain [ulf_clock_chain [$register findITerm CLK]]
    set length 0
    while {$length < [llength $shared] && $length < [llength $chain] && [lindex $shared $length] eq [lindex $chain $length]} {
      incr length
    }
    set shared [lrange $shared 0 [expr {$length - 1}]]
  }

  # Take the deepest shared buffer whose output is early enough, else the clock net ahead of the tree
  set tap [[$block findBTerm [string map {\\ {}} $::ulf_sram_clock_net]] getNet]
  set tap_name "the clock port"
  foreach cell [lreverse $shared] {
    set output [$cell findITerm X]
    if {$output eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins "[$cell getName]/X"] arrival_max_rise]
    if {$register_mean - $arrival - $branch_estimate >= $lead_target} {
      set tap [$output getNet]
      set tap_name [$cell getName]
      break
    }
  }

  # Place the branch buffer just outside the SRAM's halo, beside its clock pins
  set xs {}
  set ys {}
  foreach name $::ulf_sram_clock_pins {
    set box [[$sram findITerm $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set core [$block getCoreArea]
  set inward [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
  set x [expr {$x + $inward * round(22.0 * $units)}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $net
  foreach name $::ulf_sram_clock_pins {
    [$sram findITerm $name] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock pins on %s from %s, %d registers on its pins at mean %.3f ns, %d tree cells shared" \
    [$sram getName] [$buffer getName] $tap_name [llength $registers] $register_mean [llength $shared]]
  incr index
}

# Move some loads of a clock net behind a new buffer placed at their centre
proc ulf_buffer_loads {net loads master name} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Split every clock net over the fanout limit into groups of nearby loads, each behind a buffer of its own
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set groups [expr {($fanout_limit + [llength $loads] - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lmap load [lsort -integer -index 0 $loads] {lindex $load 1}]
  for {set g 0} {$g < $groups} {incr g} {
    ulf_buffer_loads $net [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]] sg13g2_buf_16 "clock_split_$split"
    incr split
  }
  puts "cts: [$net getName] had [llength $loads] loads, split over $groups buffers"
}

# Drive the whole clock from one buffer beside the clk_word pin, so that the partition's views carry the clock net
# inside their arcs, where a bare pin would lump the net on the pin as capacitance for the top's driver
set port [$block findBTerm clk_word]
set port_net [$port getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set pin_box [$port getBBox]
set die [$block getDieArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set x [expr {min(max($x, [$die xMin] + round(15.0 * $units)), [$die xMax] - round(15.0 * $units))}]
set y [expr {min(max($y, [$die yMin] + round(15.0 * $units)), [$die yMax] - round(15.0 * $units))}]
set pin_buffer [ulf_buffer_loads $port_net $loads sg13g2_buf_16 clock_word_pin]
$pin_buffer setLocation $x $y
puts "cts: clk_word drives [llength $loads] loads through [$pin_buffer getName] beside its pin"

# Measure each SRAM's lead over the registers on its pins
estimate_parasitics -placement
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::ulf_sram_master} {
    continue
  }
  set registers [ulf_pin_registers $sram]
  set arrivals [lmap register $registers {ulf_arrival $register CLK}]
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach name {A_CLK B_CLK} {
    set lead [expr {$register_mean - [ulf_arrival $sram $name]}]
    puts [format "cts: %s/%s leads the registers on its pins by %.3f ns" [$sram getName] $name $lead]
    if {$lead < $lead_target} {
      utl::warn FLW 933 "[$sram getName]/$name leads by [format %.3f $lead] ns, under $lead_target ns."
    }
  }
}

source $::env(ULF_ROOT)/flow/common/post_cts.tcl
