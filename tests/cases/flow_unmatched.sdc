# Flow constraints with an exception that matches nothing

source [file join $::env(ULF_CONSTRAINTS) ulf_group_flow.sdc]

# Name a port that the partition does not have
set_false_path -from [get_ports ch_enable]
