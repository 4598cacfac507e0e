# Netlist and estimated parasitics of a placed level

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
foreach lib [split [string trim [expr {[info exists ::env(ULF_EXTRA_LIBS)] ? $::env(ULF_EXTRA_LIBS) : ""}]]] {
  read_liberty $lib
}
read_db $::env(ULF_ODB)

# Estimate the wires from placement with the platform's layer resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ULF_SPEF)
write_verilog $::env(ULF_NETLIST)
puts "estimate_spef: wrote $::env(ULF_NETLIST) and $::env(ULF_SPEF)"
