# Timing ECO of the routed partition

source $::env(ULF_ROOT)/flow/common/eco_procs.tcl

ulf_eco_load $::env(ULF_ODB) $::env(ULF_FLOW_SDC) {} {}
ulf_save_state $::env(ULF_ECO_DIR)/cells_before_eco.txt
set state [ulf_load_state $::env(ULF_ECO_DIR)/cells_before_eco.txt]
ulf_eco_report "before the ECO"

# Repair slew, capacitance and timing with the fill taken out and the other cells held where they are
# Keep 20% of slew and 30% of capacitance in hand, since the nets taken up again route longer than their estimate
remove_fillers
ulf_move_partial_ties $::env(ULF_ECO_DIR)/partial_nets.txt $state
repair_design -slew_margin 20 -cap_margin 30
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::env(ULF_ECO_HOLD_MARGIN)
ulf_legalize $state

ulf_eco_report "after the repair, parasitics of new nets not estimated"
write_db $::env(ULF_ECO_DIR)/6_0_func.odb
write_sdc $::env(ULF_ECO_DIR)/6_1_fill.sdc
