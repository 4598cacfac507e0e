# Layout picture of the spare cells

read_db $::env(ULF_ODB)

# Show cells and macros, and leave out the wiring
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible false

# Highlight the spares by type, and the revision's ID cells apart (green gates, yellow buffers, cyan flops,
# magenta ties and the flops' scan buffers)
set groups {
  0 {ulf_spare_*_inv_* ulf_spare_*_nand2_* ulf_spare_*_nor2_* ulf_spare_*_a21oi_* ulf_spare_*_o21ai_*
     ulf_spare_*_xor2_* ulf_spare_*_mux2_*}
  1 {ulf_spare_*_buf_*}
  2 {ulf_spare_*_flop_*}
  3 {ulf_spare_*_tie_* ulf_spare_*_scan_*}
  4 {u_register_file.g_revision*.u_id.u_high u_register_file.g_revision*.u_id.u_low}
}
set total 0
foreach {group patterns} $groups {
  set count 0
  foreach pattern $patterns {
    incr count [select -type Inst -name $pattern -highlight $group]
  }
  puts "spare_image: highlight group $group holds $count cells"
  incr total $count
}
if {$total == 0} {
  error "spare_image: no spare cells in $::env(ULF_ODB)"
}

# Give the picture the die's area, since a window that was never shown has no size
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
set resolution [expr {max([$die dx], [$die dy]) / $units / 2400.0}]
file delete $::env(ULF_IMAGE)
save_image -area $area -resolution $resolution $::env(ULF_IMAGE)
if {![file exists $::env(ULF_IMAGE)]} {
  error "spare_image: no picture in $::env(ULF_IMAGE)"
}
puts "spare_image: wrote $::env(ULF_IMAGE)"
