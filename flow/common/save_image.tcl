# Layout picture of a database

read_db $::env(ULF_ODB)

# Show cells, macros, blockages and pins, and leave out the supply wiring
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
# Give the picture the die's area, since a window that was never shown has no size
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
set resolution [expr {max([$die dx], [$die dy]) / $units / 1600.0}]
save_image -area $area -resolution $resolution $::env(ULF_IMAGE)
puts "image: wrote $::env(ULF_IMAGE)"
