# Top cesena_ulf, scan shift and capture mode

set word_period 40.0
set here [file dirname [file normalize [info script]]]

# Find the shared files also from the flow's copy of this file
if {[info exists ::env(ULF_CONSTRAINTS)]} {
  set here $::env(ULF_CONSTRAINTS)
}

# The test clock mux puts the slow-control registers on clk_word, so clk_sc gets no clock of its own
set slow_control_clock 0

# Hold test mode on, so that the test clock mux and the reset bypass are timed as in scan test
set_case_analysis 1 [get_ports test_mode]
# Hold the memory test off, since it runs only in its own mode
set_case_analysis 0 [get_ports mbist_en]

# Leave scan_en free so that shift and capture are both timed
source [file join $here cesena_ulf_common.sdc]

# Give every port 40% of the period
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$word_outside -max 16.0 $data_inputs
set_input_delay {*}$word_outside -min 0.0 $data_inputs
set_output_delay {*}$word_outside -max 16.0 [all_outputs]
set_output_delay {*}$word_outside -min 0.0 [all_outputs]
