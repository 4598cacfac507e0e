# Top synthesis with the partition as a black box

# Drop the parameters that the front end writes on each partition instance before the netlist is written,
# since the hardened partition has none and OpenROAD reads no parameters in a netlist
yosys -import
rename write_verilog ulf_write_verilog
proc write_verilog {args} {
  setparam -unset FIFO_DEPTH t:ulf_group
  ulf_write_verilog {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
