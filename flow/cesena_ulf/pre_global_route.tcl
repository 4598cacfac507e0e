# Antenna diodes at the partition and SRAM pins, ahead of global routing

source $::env(ULF_ROOT)/flow/common/macro_diodes.tcl
ulf_macro_diodes
global_connect
detailed_placement
check_placement -verbose
