# Timing view of a level at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ULF_ROOT)/flow/common/view_checks.tcl
set corner $::env(ULF_VIEW_CORNER)
load_design 6_views.odb 6_views.sdc

# Sign-off's extraction of this corner, since the flow's own is at typical: a fast view written from it gave the
# outputs 26 ps late (release 1.5)
set spefs [dict create slow slow_1p08V_125C.spef typ typ_1p20V_25C.spef fast fast_1p32V_m40C.spef]
set spef $::env(ULF_VIEW_SPEF_DIR)/[dict get $spefs $corner]
if {![file isfile $spef]} {
  utl::error FLW 997 "No extraction of corner $corner at $spef."
}
read_spef $spef
puts "views: $corner view, parasitics [file tail $spef]"
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Give clk_word the transition that the parent delivers at this corner
set transition [dict get $::env(ULF_VIEW_CLOCK_TRANSITIONS) $corner]
set_input_transition $transition [get_ports clk_word]
puts "views: $corner view, clk_word transition $transition ns"

# Write the model, then derate its check arcs, since write_timing_model leaves the derates out of them
set stock $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_stock.lib
write_timing_model -scene $corner $stock

# Read another corner's model in its place where asked, to see the arcs' check fail
if {[info exists ::env(ULF_VIEW_SELFTEST_MODEL)]} {
  set stock $::env(ULF_VIEW_SELFTEST_MODEL)
  puts "views: selftest, model $stock"
}
set stream [open $stock]
set text [read $stream]
close $stream
set text [ulf_derate_checks $text]

# Give each input the transition that the level's own constraints give at it, from their drivers and loads, which the
# model was written without
# Read the parasitics again after them, since a port load set once the session has timed the design drops the port
# net's wire capacitance from the late analysis (0.08 pF at mbist_sram_en)
read_sdc $::env(RESULTS_DIR)/6_views_context.sdc
read_spef $spef
set limits [ulf_pin_limits $::env(ULF_VIEW_LIMIT_SCALE)]
if {[info exists ::env(ULF_VIEW_SELFTEST_LIMITS)]} {
  set limits [dict remove $limits $::env(ULF_VIEW_SELFTEST_LIMITS)]
  puts "views: selftest, no limit for $::env(ULF_VIEW_SELFTEST_LIMITS)"
}
set text [ulf_input_limits $text $limits {VDD VSS}]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set stream [open $view w]
puts -nonewline $stream $text
close $stream
puts "views: wrote $view"
