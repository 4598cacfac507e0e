# Partition input and register clock transitions on the first round's routing

source $::env(ULF_ROOT)/flow/common/eco_procs.tcl
source $::env(ULF_ROOT)/flow/cesena_ulf/partition_pins.tcl
source $::env(ULF_ROOT)/flow/cesena_ulf/clock_pins.tcl
source $::env(ULF_ROOT)/flow/cesena_ulf/slew_drivers.tcl

# Load the typical corner too, since sign-off judges it and the first round's sessions hold slow and fast alone. A
# partition input that passes 60% of its limit there can stay under it at slow and at fast.
set views [file dirname $::env(ULF_GROUP_LIB_SLOW)]
ulf_eco_load $::env(ULF_ECO_DIR)/$::env(ULF_ECO_INPUT).odb $::env(ULF_FLOW_SDC) [list $views/ulf_group_slow.lib] \
  [list $views/ulf_group_fast.lib] {slow typ fast} [list $views/ulf_group_typ.lib]
set state_file [ulf_state_file]
ulf_save_state $state_file
set state [ulf_load_state $state_file]

# Check the partition inputs, the register clock pins and the transitions again on the parasitics of the first
# round's routing, since the nets that the first round made or routed again had no parasitics when it checked them
remove_fillers
ulf_sharpen_partition_inputs {slow typ fast}
ulf_sharpen_clock_pins [list RM_IHPSG13_2P_256x32_c2_bm_bist ulf_group]

# Resize the drivers of transitions over 80% of their limit, the first round's margin, with the mode ports released
# from case analysis as the first round's repair has them
unset_case_analysis [get_ports {test_mode mbist_en}]
ulf_resize_slew_drivers 0.2 [list RM_IHPSG13_2P_256x32_c2_bm_bist ulf_group]
set_case_analysis 0 [get_ports {test_mode mbist_en}]
ulf_legalize $state
write_db $::env(ULF_ECO_DIR)/$::env(ULF_ECO_OUTPUT).odb
