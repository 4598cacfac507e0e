# Rows around the macros

# Cut the rows 20 um beside and 10 um above and below every macro, so that no cell sits in a halo and the
# rotated SRAMs keep room for the wires that turn around their corners to reach their pins
cut_rows -halo_width_x 20.0 -halo_width_y 10.0

# Remove the row pieces that lie inside a placement blockage, since they hold no cells and no strap reaches them
set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "floorplan: removed $removed rows inside placement blockages"
