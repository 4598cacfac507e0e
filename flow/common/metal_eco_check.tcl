# Cells of a metal-only ECO's final database against its start

source $::env(ULF_ROOT)/flow/common/metal_eco_procs.tcl

set output $::env(ULF_ECO_DIR)
read_db $output/6_final.odb
set file [open $output/metal_eco_pins.txt]
set edited_pins [split [string trim [read $file]] "\n"]
close $file

# Compare every cell, fill included, with the start that the ECO recorded
lassign [ulf_metal_compare [ulf_metal_read_cells $output/metal_eco_start.txt] [ulf_metal_cells] $edited_pins] counts examples
foreach example $examples {
  puts "metal_eco_check: ERROR $example"
}
puts "metal_eco_check: 6_final.odb against the start: [join [lmap {name count} $counts {string cat cells_$name=$count}]]"
if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
  utl::error FLW 984 "The final database differs from the ECO's start in its cells."
}
puts "metal_eco_check: PASS"
