# Top with cells renamed as spare and ID cells

read_db $::env(ULF_ODB)
set block [ord::get_db_block]

proc cells_of {master} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
}

# Pair each of the first tie-high cells with the nearest free tie-low cell within 20 um
set lows [cells_of sg13g2_tielo]
set pairs {}
foreach high [cells_of sg13g2_tiehi] {
  lassign [$high getLocation] x y
  set best ""
  foreach low $lows {
    lassign [$low getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < 20000 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $low]
    }
  }
  if {$best ne ""} {
    lappend pairs [list $high [lindex $best 1]]
    set lows [lsearch -all -inline -not -exact $lows [lindex $best 1]]
  }
  if {[llength $pairs] == 4} {
    break
  }
}

# Name them as the four revision bits at 0x1, each with its other output open
foreach pair $pairs bit {0 1 2 3} {
  lassign $pair high low
  $high rename "u_register_file.g_revision\\\[$bit\\\].u_id.u_high"
  $low rename "u_register_file.g_revision\\\[$bit\\\].u_id.u_low"
  if {$bit == 0} {
    [$low findITerm L_LO] disconnect
  } else {
    [$high findITerm L_HI] disconnect
  }
  puts "case: bit $bit on [expr {$bit == 0 ? [$high getName] : [$low getName]}], pair [$high getLocation] [$low getLocation]"
}

# Name a NAND2 as a spare, and an inverter of the wrong size as another
[lindex [cells_of sg13g2_nand2_1] 0] rename ulf_spare_00_nand2_1
[lindex [cells_of sg13g2_inv_1] 0] rename ulf_spare_00_inv_0
write_db $::env(ULF_BAD_ODB)
puts "case: wrote $::env(ULF_BAD_ODB)"
