# Top with cells renamed as spare and ID cells

read_db $::env(ULF_ODB)
set block [ord::get_db_block]

# Free the copy's cells and nets, and rename its own spare and ID cells out of the way
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {[string match ulf_spare_* $name] || [string match u_register_file.g_revision* $name]} {
    $inst rename "former_$name"
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $::env(ULF_PLAIN_ODB)
puts "case: wrote $::env(ULF_PLAIN_ODB), a copy without spare or ID cells"

proc cells_of {master} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getName] eq $master &&
    ![string match former_* [$inst getName]] ? $inst : [continue]}}]
}

# Tell whether a tie cell drives exactly one load
proc single_load {tie} {
  set net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0}]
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

# Name the flop and the two single-load tie cells and their nets that the bad edits name
[lindex [cells_of sg13g2_sdfrbpq_1] 0] rename case_flop
set used [concat {*}$pairs]
set singles [lmap tie [cells_of sg13g2_tiehi] {expr {$tie ni $used && [single_load $tie] ? $tie : [continue]}}]
if {[llength $singles] < 2} {
  puts "case: FAIL fewer than two tie-high cells with one load"
  exit 1
}
foreach tie [lrange $singles 0 1] side {a b} {
  $tie rename case_tie_$side
  [[$tie findITerm L_HI] getNet] rename case_net_$side
}

# Name a NAND2 as a spare, and an inverter of the wrong size as another
[lindex [cells_of sg13g2_nand2_1] 0] rename ulf_spare_00_nand2_1
[lindex [cells_of sg13g2_inv_1] 0] rename ulf_spare_00_inv_0
write_db $::env(ULF_BAD_ODB)
puts "case: wrote $::env(ULF_BAD_ODB)"
