# Supply pins at the ends of the TopMetal2 straps

# Pin each TopMetal2 strap only where it meets the west and east die edges, since the chip grid feeds the top there alone
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [expr {10 * [$block getDbUnitsPerMicron]}]
set count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
        continue
      }
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
}
puts "grid: $count supply pins at the ends of the TopMetal2 straps"
if {$count == 0} {
  utl::error FLW 930 "No TopMetal2 strap reaches both die edges."
}
