# Flow constraints with an output left unconstrained

source [file join $::env(ULF_CONSTRAINTS) ulf_group_flow.sdc]

# Drop the budget of one readout output
unset_output_delay -clock clk_word [get_ports rd_valid]
