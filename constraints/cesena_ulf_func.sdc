# Top cesena_ulf, functional mode

set word_period 7.5
set slow_control_clock 1
set here [file dirname [file normalize [info script]]]

# Find the shared files also from the flow's copy of this file
if {[info exists ::env(ULF_CONSTRAINTS)]} {
  set here $::env(ULF_CONSTRAINTS)
}

# Hold test mode off, so that the reset synchronizers and the functional clocks are timed
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, since only scan test drives scan_en high
set_case_analysis 0 [get_ports scan_en]
# Hold the memory test off, since it runs only in its own mode
set_case_analysis 0 [get_ports mbist_en]

source [file join $here cesena_ulf_common.sdc]
source [file join $here cesena_ulf_word_budgets.sdc]
