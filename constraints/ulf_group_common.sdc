# Partition constraints shared by the modes

# Clock
create_clock -name clk_word -period $word_period [get_ports clk_word]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Keep the library's fanout limit of 8, which sign-off holds every net to
set_max_fanout 8 [current_design]

# Input transitions
# Load each data input with 0.30 pF of top wire behind its driver, which gives 0.48 ns rising and 0.39 ns falling at
# slow (0.20 and 0.16 ns at fast) at a pin with no net of its own, and more where the pin's net is long. The views
# hold the top to 95% of the smaller of the two at each pin (flow/ulf_group/config.mk). The hold analysis keeps the
# bare driver, the faster case.
set_load -max 0.30 [all_inputs -no_clocks]
# Load clk_word with 0.18 pF, which gives 0.26 ns falling (0.32 ns rising) at slow and 0.11 ns at fast at the pin,
# above the 0.17 ns at slow that the top delivered at its four clk_word pins in release 1.2 and the 0.04 ns of release
# 1.3
set_load 0.18 [get_ports clk_word]

# Port groups
set channel_inputs [get_ports {ch_data[*] ch_valid[*]}]
set registered_inputs [get_ports {
  rd_credit bunch_count[*] thr_select
  cfg_enable[*] cfg_low_priority[*] cfg_thr_low[*] cfg_thr_high[*] cfg_half_wait[*]
  cnt_sel[*] cnt_read
  mbist_sram_en mbist_port_b mbist_write mbist_read mbist_addr[*] mbist_data mbist_clear
}]
set registered_outputs [get_ports {rd_data[*] rd_tag[*] rd_valid trig_prim[*] loss_flag cnt_value[*] mbist_fail}]
set test_inputs [get_ports {test_mode scan_en mbist_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set reset_input [get_ports rst_word_n]

# Budgets from the mean clock arrival
# Take the register that a session of one corner chose where the ECO names it, since a session of two corners picks
# the register nearest the mean at both
source /opt/signoff/sdc.tcl
if {[info exists ::ulf_word_reference]} {
  set outside [list -clock clk_word -reference_pin [get_pins $::ulf_word_reference]]
} else {
  set outside [at_mean_arrival clk_word]
}
