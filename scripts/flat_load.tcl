# Flat design of both levels at one corner and mode

# Stop the session on a missing input, since a check that cannot read its inputs fails
proc flat_file {path} {
  if {![file isfile $path]} {
    puts "flat: FAIL missing $path"
    exit 1
  }
  return $path
}

# Port groups and clock ports, as a level's shared constraints name them, as {groups clocks}, where each group is a
# dictionary entry of its name and port patterns. Calls fail with a message where the file names no group or no clock.
proc port_groups {path fail} {
  set in [open [flat_file $path]]
  set text [read $in]
  close $in
  set groups {}
  foreach {match name listed single} [regexp -all -inline {\nset (\w+) \[get_ports (?:\{([^\}]*)\}|([^\s\{\]]+))\]} $text] {
    dict set groups $name [string trim "$listed $single"]
  }
  set clocks [lmap {match name} [regexp -all -inline {create_clock [^\n]*\[get_ports (\w+)\]} $text] {set name}]
  if {![dict size $groups] || ![llength $clocks]} {
    $fail "no port groups or clock ports in $path"
  }
  return [list $groups $clocks]
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]
puts "flat: mode $mode, corner $corner"

# Take the cells from the flow's platform copy, which sign-off and the partition views read, since the kit's own copy
# is a later revision with other delays
source $root/flow/common/corner_libs.tcl

# Cells and SRAMs of the corner, then the partition's netlist under the top's
foreach lib [ulf_corner_libs $corner] {
  read_liberty [flat_file $lib]
  puts "flat: read $lib"
}
read_verilog [flat_file $::env(FLAT_GROUP_NETLIST)]
read_verilog [flat_file $::env(FLAT_TOP_NETLIST)]
if {![link_design cesena_ulf]} {
  puts "flat: FAIL the top does not link"
  exit 1
}
puts "flat: linked cesena_ulf with [llength [get_cells -hierarchical *]] instances"

# Parasitics of the top with the partition's under each of its four instances, merged into one SPEF of the flat
# design (scripts/merge_spef.py), since OpenSTA joins a partition's SPEF read with -path to the top's only at the
# partition pins and loses there the capacitance on the partition's port nodes
read_spef [flat_file $::env(FLAT_SPEF)]
puts "flat: read [file tail $::env(FLAT_SPEF)], merged from $::env(FLAT_TOP_SPEF) and $::env(FLAT_GROUP_SPEF)"

# Set the reference registers of the port budgets where they are given
foreach {variable global} {FLAT_WORD_REFERENCE ::ulf_word_reference FLAT_SC_REFERENCE ::ulf_sc_reference} {
  if {[info exists ::env($variable)]} {
    set $global $::env($variable)
    puts "flat: $global [set $global]"
  } else {
    puts "flat: $global not given, the constraints take at_mean_arrival"
  }
}

# Constraints of the mode, with propagated clocks once the tree is built
set ::clock_tree_built $::env(FLAT_TREE)
set sdc $root/constraints/cesena_ulf_$mode.sdc
read_sdc [flat_file $sdc]
# Propagate the clocks here as well, because at_mean_arrival, which also does it, is skipped where a reference is given
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flat: read [file tail $sdc], clock tree built $::clock_tree_built"
