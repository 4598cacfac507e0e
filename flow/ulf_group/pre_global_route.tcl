# Clock routing layers

# Keep the clock nets off Metal2. On the release 1.6 placement, rip-up and reroute detoured the trunk net
# clknet_2_3_0_clk_word through crowded Metal2 to 1,606 um, and the routed net took 769 um. Timing repair read the
# registers behind it 0.13 ns late at fast and put 112 hold buffers on register paths that did not need them.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)
