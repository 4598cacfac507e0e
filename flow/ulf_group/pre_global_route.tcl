# Clock routing layers

# Keep the clock nets on Metal3 and above. With Metal2 open to them, rip-up and reroute took the trunk net
# clknet_2_3_0_clk_word of release 1.6 around a detour of 1,606 um, where the routed net took 769 um. Repair at global
# route then read the registers behind it 0.13 ns late against their launching registers at fast, and put 112 hold
# buffers on register paths that did not need them. Without Metal2 the net took 1,037 um and no such buffer was added.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Antenna diodes at the SRAM pins
source $::env(ULF_ROOT)/flow/common/macro_diodes.tcl
ulf_macro_diodes
global_connect
detailed_placement
check_placement -verbose
