# Timing repair after the clock tree

# Read the constraints again once the tree is built, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
log_cmd read_sdc $::env(ULF_FLOW_SDC)
log_cmd estimate_parasitics -placement
repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
global_connect
