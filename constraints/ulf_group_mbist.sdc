# Partition ulf_group, memory test mode

set word_period 7.5
set here [file dirname [file normalize [info script]]]

# Find the shared files also from the flow's copy of this file
if {[info exists ::env(ULF_CONSTRAINTS)]} {
  set here $::env(ULF_CONSTRAINTS)
}

# Hold test mode off, so that the reset synchronizers and the functional clocks are timed
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, since only scan test drives scan_en high
set_case_analysis 0 [get_ports scan_en]
# Hold the memory test on for its whole run, as the controller requires
set_case_analysis 1 [get_ports mbist_en]

source [file join $here ulf_group_common.sdc]
source [file join $here ulf_group_word_budgets.sdc]
