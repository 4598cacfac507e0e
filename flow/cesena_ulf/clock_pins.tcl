# Register clock transitions at the top

# Drive each register clock pin whose transition at slow passes 0.15 ns from an sg13g2_buf_8 of its own beside it.
# Sign-off holds clock pins to 150 ps at typical. A far sink on a leaf net keeps about 80% of its slow transition at
# typical, since the wire, not the driver, sets it: with a bound of 0.2 ns at slow, one pin read 0.194 ns at slow
# before the ECO, 0.232 ns after the ECO had routed its net again, and 188 ps at typical in sign-off (a second build
# of release 1.4). SRAMs and partitions are left out, since their clock pins are not registers of the top.
proc ulf_sharpen_clock_pins {skip_masters} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set driven 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $skip_masters} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 952 "No transition at [get_full_name $pin] ($slew)."
    }
    if {$slew <= 0.15} {
      continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -buffer_name eco_clock_slew -net_name eco_clock_sharpened \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr driven
  }
  puts "eco: $driven register clock pins over 0.15 ns at slow given a buffer of their own"
}
