# Metal-only ECO from an edit file

source $::env(ULF_ROOT)/flow/common/eco_procs.tcl
source $::env(ULF_ROOT)/flow/common/metal_eco_procs.tcl

set edits_path $::env(ULF_METAL_EDITS)
set output $::env(ULF_ECO_DIR)
read_db $::env(ULF_METAL_START)
set block [ord::get_db_block]
puts "metal_eco: start $::env(ULF_METAL_START), [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Record the start
set start_cells [ulf_metal_cells]
set start_wires [ulf_metal_wires]
ulf_metal_write_cells $start_cells $output/metal_eco_start.txt

# Read the edit file
set operations {}
set errors {}
set dry_run ""
set file [open $edits_path]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  # Split on blanks alone, so that escaped brackets in names stay as written
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set arguments [lrange $words 1 end]
  switch -- [lindex $words 0] {
    dry_run {
      set dry_run [expr {[llength $arguments] > 0 ? [join $arguments] : "marked"}]
    }
    create - disconnect {
      if {[llength $arguments] != 1} {
        lappend errors "line $number: [lindex $words 0] takes one name"
      }
      lappend operations [list $number {*}$words]
    }
    connect - move {
      if {[llength $arguments] != 2} {
        lappend errors "line $number: [lindex $words 0] takes two names"
      }
      lappend operations [list $number {*}$words]
    }
    default {
      lappend errors "line $number: unknown operation '[lindex $words 0]', which must be create, disconnect, connect, move or dry_run"
    }
  }
}
close $file
puts "metal_eco: [llength $operations] operations in $edits_path"

# Refuse a database without spare cells unless the edits are marked as a dry run
set spares [ulf_metal_spare_count]
puts "metal_eco: $spares spare cells in the database"
if {$spares == 0 && $dry_run eq ""} {
  lappend errors "the database has no spare cells, so it predates them; mark a trial on it with a dry_run line"
}
if {$dry_run ne ""} {
  puts "metal_eco: DRY RUN ($dry_run)"
}

# Clear every dont_touch for the session, since odb refuses to reconnect a dont_touch cell or net, and restore them
# before the write
set touch_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set touch_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
foreach object [concat $touch_cells [lmap name $touch_nets {$block findNet $name}]] {
  $object setDoNotTouch 0
}

# Apply the operations, each on the netlist as the ones before it left it
set edited_pins {}
set touched_nets {}
set created_nets {}
foreach operation $operations {
  lassign $operation number name first second
  if {$name eq "create"} {
    if {[$block findNet $first] ne "NULL"} {
      lappend errors "line $number: net $first exists already"
      continue
    }
    set net [odb::dbNet_create $block $first]
    $net setSigType SIGNAL
    lappend created_nets $net
    lappend touched_nets $net
    continue
  }
  set pin [ulf_metal_find_pin $first]
  if {$pin eq "NULL"} {
    lappend errors "line $number: pin $first is not in the database"
    continue
  }
  if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
    lappend errors "line $number: $first is a supply pin"
    continue
  }
  lappend edited_pins [ulf_metal_pin_name $pin]
  switch -- $name {
    disconnect {
      if {[$pin getNet] eq "NULL"} {
        lappend errors "line $number: $first is not connected"
        continue
      }
      lappend touched_nets [$pin getNet]
      $pin disconnect
    }
    connect {
      set net [$block findNet $second]
      if {$net eq "NULL"} {
        lappend errors "line $number: net $second is not in the database; create it first"
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend errors "line $number: net $second is a supply net"
        continue
      }
      if {[$pin getNet] ne "NULL"} {
        lappend errors "line $number: $first is on net [[$pin getNet] getName]; disconnect it first"
        continue
      }
      $pin connect $net
      lappend touched_nets $net
    }
    move {
      set target [ulf_metal_find_pin $second]
      if {$target eq "NULL"} {
        lappend errors "line $number: pin $second is not in the database"
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL"} {
        lappend errors "line $number: $first is not connected, so it has no net to move"
        continue
      }
      if {[$target getNet] ne "NULL"} {
        lappend errors "line $number: $second is on net [[$target getNet] getName]; disconnect it first"
        continue
      }
      lappend edited_pins [ulf_metal_pin_name $target]
      $pin disconnect
      $target connect $net
      lappend touched_nets $net
    }
  }
}
set edited_pins [lsort -unique $edited_pins]
set touched_nets [lsort -unique $touched_nets]
set file [open $output/metal_eco_pins.txt w]
puts $file [join $edited_pins "\n"]
close $file

# Allow spare and ID cells any new connection, and other cells only a pin moved to another net
set id_bits {}
foreach text $edited_pins {
  set pin [ulf_metal_find_pin $text]
  set inst [$pin getInst]
  set class [ulf_metal_class $inst]
  if {[string match error:* $class]} {
    lappend errors [string range $class 7 end]
    continue
  }
  set io [[$pin getMTerm] getIoType]
  if {$class eq "id"} {
    regexp $::ulf_id_pattern [$inst getName] -> bit
    dict set id_bits $bit [$inst getName]
  } elseif {$class eq "cell" && [$pin getNet] eq "NULL"} {
    lappend errors "$text of [[$inst getMaster] getName] is left unconnected, and a cell that is neither spare nor ID may only have a pin moved to another net"
  } elseif {$io eq "INPUT" && [$pin getNet] eq "NULL"} {
    lappend errors "input $text of spare cell [$inst getName] is left unconnected; tie it"
  }
}

# Leave each revision bit on exactly one of its two tie outputs
dict for {bit name} $id_bits {
  set connected 0
  foreach side {high low} pin {L_HI L_LO} {
    regsub {u_(high|low)$} $name u_$side pair
    set tie [ulf_metal_find_inst $pair]
    if {$tie eq "NULL"} {
      lappend errors "ID cell $pair, the pair of $name, is not in the database"
      continue
    }
    if {[ulf_metal_joined [$tie findITerm $pin]]} {
      incr connected
    }
  }
  if {$connected != 1} {
    lappend errors "revision bit $bit is on $connected of its two tie outputs, not one"
  }
}

# Give every changed net one driver, and never a supply
foreach net $touched_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    lappend errors "net [$net getName] has $drivers drivers"
  }
  if {$drivers == 0 && $loads > 0} {
    lappend errors "net [$net getName] has $loads loads and no driver"
  }
  if {$net in $created_nets && $drivers + $loads == 0} {
    lappend errors "net [$net getName] is created and left without pins"
  }
}

# Stop on any fault of the edits, before routing
foreach error $errors {
  puts "metal_eco: ERROR $error"
}
if {[llength $errors] > 0} {
  utl::error FLW 981 "[llength $errors] errors in the edits of $edits_path; nothing is written."
}
puts "metal_eco: [llength $edited_pins] pins on [llength $touched_nets] nets changed"

# Fix every cell in place, fill included
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
    $inst setPlacementStatus FIRM
  }
}

# Route the changed nets, with their old wires taken off, and once more the nets at any violation left
set report $output/metal_eco_drc.rpt
ulf_keep_off_srams
global_route -start_incremental
ulf_unroute $touched_nets
global_route -end_incremental
set route_args [list -output_drc $report -droute_end_iter $::env(ULF_ECO_ROUTE_PASSES) -verbose 1]
detailed_route {*}$route_args
lassign [ulf_violation_nets $report] violations nets
puts "metal_eco: $violations violations left after the first route"
if {$violations > 0} {
  global_route -start_incremental
  ulf_unroute $nets
  global_route -end_incremental
  detailed_route {*}$route_args
  lassign [ulf_violation_nets $report] violations nets
}

# Count antennas, which a metal-only change cannot mend with diodes
set antennas [check_antennas -report_file $output/metal_eco_antennas.rpt]
set unrouted [ulf_unrouted_nets]

# Restore each cell's status and every dont_touch
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach object [concat $touch_cells [lmap name $touch_nets {$block findNet $name}]] {
  $object setDoNotTouch 1
}

# Hold every cell to its start
lassign [ulf_metal_compare $start_cells [ulf_metal_cells] $edited_pins] counts examples
foreach example $examples {
  puts "metal_eco: ERROR $example"
}
set rerouted_nets [ulf_metal_rerouted $start_wires [ulf_metal_wires]]
set rerouted [llength $rerouted_nets]

# Write the database and the figures
write_db $output/6_1_fill.odb
set file [open $output/metal_eco.rpt w]
puts $file "edits $edits_path"
puts $file "start $::env(ULF_METAL_START)"
puts $file "dry_run [expr {$dry_run eq "" ? "no" : "yes ($dry_run)"}]"
dict for {name count} $counts {
  puts $file "cells_$name $count"
}
puts $file "pins_edited [llength $edited_pins]"
puts $file "nets_changed [llength $touched_nets]"
puts $file "nets_rerouted $rerouted"
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "unrouted_nets $unrouted"
close $file
set file [open $output/metal_eco_rerouted.txt w]
puts $file [join $rerouted_nets "\n"]
close $file
puts "metal_eco: cells_added=[dict get $counts added] cells_removed=[dict get $counts removed]\
  cells_resized=[dict get $counts resized] cells_moved=[dict get $counts moved] cells_rewired=[dict get $counts rewired]"
puts "metal_eco: nets_changed=[llength $touched_nets] nets_rerouted=$rerouted router_violations=$violations\
  antenna_violations=$antennas unrouted_nets=$unrouted"
puts "metal_eco: wrote $output/6_1_fill.odb, $output/metal_eco.rpt and the rerouted nets' names in metal_eco_rerouted.txt"

if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
  utl::error FLW 982 "The routed database differs from its start in its cells."
}
if {$violations > 0 || $antennas > 0 || $unrouted > 0} {
  utl::error FLW 983 "The ECO's routing left $violations router violations, $antennas antenna violations and $unrouted unrouted nets."
}
