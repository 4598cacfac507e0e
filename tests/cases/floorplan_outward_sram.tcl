# Partition with its east SRAM facing outward

# Turn the east SRAM to R90 in its own footprint, so that its pins face the die edge
read_db $::env(ULF_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] eq "R270"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    set moved [$inst getBBox]
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + $x - [$moved xMin]}] [expr {[lindex [$inst getLocation] 1] + $y - [$moved yMin]}]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R90"
  }
}
write_db $::env(ULF_BAD_ODB)
