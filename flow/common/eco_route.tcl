# Routing of the ECO's changes

source $::env(ULF_ROOT)/flow/common/eco_procs.tcl

read_db $::env(ULF_ECO_DIR)/$::env(ULF_ECO_INPUT).odb
set state [ulf_load_state [ulf_state_file]]
ulf_route_changes $state $::env(ULF_ECO_DIR)/eco_route_drc.rpt $::env(ULF_ECO_ROUTE_PASSES) 4
source $::env(ULF_ROOT)/flow/common/fix_spares.tcl

# Fix and hold the spare flops and their scan buffers once the last repair is done. Held earlier, they stop the
# resizer: it fails with RSZ-3006 rather than skip a net whose load pin is held (the top's repair after the tree, at a
# scan link between two spare flops), and with RSZ-3009 on a flop's Q when the scan buffer is held. Until here they
# are only fixed in place, and the spare table checks that each flop kept its cell.
if {[info exists ::env(ULF_HOLD_SPARE_FLOPS)]} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ulf_spare_*_flop_* [$inst getName]] || [string match ulf_spare_*_scan_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "eco: held $held spare flops and scan buffers"
}
write_db $::env(ULF_ECO_DIR)/6_1_fill.odb
puts "eco: wrote $::env(ULF_ECO_DIR)/6_1_fill.odb"
