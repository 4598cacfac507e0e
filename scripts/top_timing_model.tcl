# Timing model of the top at one corner

# Pick the corner's libraries, the cells from the flow's platform as sign-off reads them
source [file join [file dirname [file dirname [info script]]] flow common corner_libs.tcl]
if {$view ni {slow typ fast}} {
  utl::error FLW 985 "ULF_VIEW is $view, not one of lef slow typ fast."
}
set group_lib [input_file [setting ULF_GROUP_VIEWS $root/build/flow/ulf_group/views]/ulf_group_$view.lib]
set sdc_file [input_file [setting ULF_SDC $results/6_final.sdc]]
# Sign-off's extraction of the corner, since the flow's own is at typical
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set spef_file [input_file [setting ULF_SPEF $root/build/signoff/$design/parasitics/$extraction.spef]]

# Load one corner alone, since a session with several corners gives every view the slow clock-to-output
foreach lib [ulf_corner_libs $view] {
  read_liberty [input_file $lib]
}
read_liberty $group_lib
read_db $odb_file
set block [ord::get_db_block]

# Check that every logical cell has a timing model
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [[$inst getMaster] getType]
}
dict for {name type} $masters {
  if {![regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} $type]
      && [get_lib_cells -quiet */$name] eq ""} {
    utl::error FLW 986 "No timing model of $name."
  }
}
puts "views: timing models of every logical cell among [dict size $masters] masters"

# Read the final constraints without input drivers, since the model would count the clock port's driver into
# every arc and the chip adds its own
set stream [open $sdc_file]
set sdc_lines [split [read $stream] "\n"]
close $stream
set views_sdc [file tempfile sdc_path .sdc]
set dropped 0
foreach line $sdc_lines {
  if {[string match "set_driving_cell*" $line]} {
    if {[string index $line end] eq "\\"} {
      utl::error FLW 987 "Cannot drop a set_driving_cell that runs over two lines."
    }
    incr dropped
    continue
  }
  puts $views_sdc $line
}
close $views_sdc
read_sdc $sdc_path
file delete $sdc_path
puts "views: read $sdc_file without its $dropped set_driving_cell lines"

# Time the routed layout, with the source latency left out of the model
read_spef $spef_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the model
set library ${design}_$view
set raw_lib $out_dir/.$library.model.lib
write_timing_model -library_name $library -cell_name $design $raw_lib
set stream [open $raw_lib]
set text [read $stream]
close $stream
file delete $raw_lib

# Derate the check arcs, since write_timing_model leaves the derates out of them
source [file join [file dirname [file dirname [info script]]] flow common view_checks.tcl]
set text [ulf_derate_checks $text]

# Turn the supply pins into pg_pins, since the model writes them as plain inputs
source [file join [file dirname [info script]] liberty_supplies.tcl]
set supplies {}
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER {lappend supplies [$bterm getName] primary_power}
    GROUND {lappend supplies [$bterm getName] primary_ground}
  }
}
if {[catch {liberty_supplies $text $library $supplies} result]} {
  utl::error FLW 988 "Cannot add the supply pins to $library: $result"
}
lassign $result text voltage

# Save the view
set lib_file $out_dir/$library.lib
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream

puts "views: wrote $lib_file, library $library at [format %.2f $voltage] V"
