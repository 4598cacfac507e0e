# Spare cells fixed again

# Fix the spare and ID cells again after each antenna repair, which sets every cell on a net that it repairs to
# PLACED: a spare flop of the partition lost its fixed status at global route in the first build with spares
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match ulf_spare_* $name] && ![string match u_register_file.g_revision*.u_id.u_* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    incr count
  }
}
puts "spares: fixed $count spare and ID cells again"
