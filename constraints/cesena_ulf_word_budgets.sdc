# Top port budgets at the word and slow-control clocks

# Channel inputs, south edge
set_input_delay {*}$word_outside -max 3.0 $channel_inputs
set_input_delay {*}$word_outside -min 0.0 $channel_inputs

# Trigger and bunch reset, west edge
set_input_delay {*}$word_outside -max 3.75 $trigger_inputs
set_input_delay {*}$word_outside -min 0.0 $trigger_inputs

# Lanes, north edge
set_output_delay {*}$word_outside -max 3.4 $lane_outputs
set_output_delay {*}$word_outside -min 0.0 $lane_outputs

# Test ports, east edge, 40% of the period
set_input_delay {*}$word_outside -max 3.0 $test_inputs
set_input_delay {*}$word_outside -min 0.0 $test_inputs
set_output_delay {*}$word_outside -max 3.0 $test_outputs
set_output_delay {*}$word_outside -min 0.0 $test_outputs

# Register port, west edge, 40% of the slow-control period
# Take the register that the top's own sign-off chose where a flat session names it, as for the word clock
if {[info exists ::ulf_sc_reference]} {
  set slow_outside [list -clock clk_sc -reference_pin [get_pins $::ulf_sc_reference]]
} else {
  set slow_outside [at_mean_arrival clk_sc]
}
set_input_delay {*}$slow_outside -max 20.0 $register_inputs
set_input_delay {*}$slow_outside -min 0.0 $register_inputs
set_output_delay {*}$slow_outside -max 20.0 $register_outputs
set_output_delay {*}$slow_outside -min 0.0 $register_outputs

# Bound both resets into their synchronizers, whose release is asynchronous by design, to one word period
set_max_delay -ignore_clock_latency -from $reset_inputs 7.5
# Skip removal on both resets, since the synchronizers absorb their release
set_false_path -hold -from $reset_inputs

# Bound the register-port crossings to one word period, since ulf_sync carries the request and acknowledge and the address and data stay held meanwhile
set_max_delay -ignore_clock_latency -from [get_clocks clk_sc] -to [get_clocks clk_word] 7.5
# Skip hold on the same crossing, whose clocks have no phase relation
set_false_path -hold -from [get_clocks clk_sc] -to [get_clocks clk_word]
# Bound the crossing back to the slow-control side likewise
set_max_delay -ignore_clock_latency -from [get_clocks clk_word] -to [get_clocks clk_sc] 7.5
# Skip hold on the crossing back, whose clocks have no phase relation
set_false_path -hold -from [get_clocks clk_word] -to [get_clocks clk_sc]
