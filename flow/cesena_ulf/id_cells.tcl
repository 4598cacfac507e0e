# ID cells

# Hold the nets of the revision's tie pairs, which the floorplan's tie repair would otherwise split per load. The
# cells themselves are held once placed (flow/common/spares.tcl), since global_connect skips held cells.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match u_register_file.g_revision*.u_id.u_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr count
}
if {$count != 8} {
  utl::error FLW 939 "Found $count ID cells, not the 8 of the revision's four tie pairs."
}
puts "id: held the nets of $count ID cells"
