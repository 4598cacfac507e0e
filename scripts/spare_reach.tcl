# Reach of each spare cell's drive

# For each spare type, find the load at which its output transition at slow reaches the flow's repair target, 80% of
# the 1.0 ns limit, with a 0.2 ns input transition, and turn the load beyond one sink into wire at the flow's
# estimate of 0.173 fF/um. The wire's resistance is left out, so the reach is an upper bound.
set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set target 0.8
set wire_pf_per_um 1.73072e-4
set spares {
  inv sg13g2_inv_2 A Y
  nand2 sg13g2_nand2_1 A Y
  nor2 sg13g2_nor2_1 A Y
  a21oi sg13g2_a21oi_1 A1 Y
  o21ai sg13g2_o21ai_1 A1 Y
  xor2 sg13g2_xor2_1 A X
  mux2 sg13g2_mux2_1 A0 X
  buf sg13g2_buf_4 A X
  flop sg13g2_sdfrbpq_1 CLK Q
}

read_liberty $library
set sink_pf [get_property [get_lib_pins */sg13g2_nand2_1/A] capacitance]
set verilog [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] spare_reach_[pid].v]

# Write one test design a type, and search the load
puts [format "%-6s %-18s %10s %10s" type cell load_pf reach_um]
foreach {kind cell input output} $spares {
  set file [open $verilog w]
  puts $file "module reach (input in, output out);\n  $cell u_cell (.$input (in), .$output (out));\nendmodule"
  close $file
  read_verilog $verilog
  link_design reach
  set_input_transition 0.2 [get_ports in]
  if {$kind eq "flop"} {
    create_clock -name clk -period 10 [get_ports in]
  }
  set low 0.0
  set high 2.0
  for {set step 0} {$step < 40} {incr step} {
    set load [expr {($low + $high) / 2}]
    set_load $load [get_ports out]
    set slew [get_property [get_pins u_cell/$output] slew_max]
    if {$slew > $target} {
      set high $load
    } else {
      set low $load
    }
  }
  set reach [expr {($low - $sink_pf) / $wire_pf_per_um}]
  puts [format "%-6s %-18s %10.4f %10.0f" $kind $cell $low $reach]
}
file delete $verilog
