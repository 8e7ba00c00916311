# CLOCK DOMAIN CROSSINGS
# rx_clk and hclk are asynchronous, and every path between them runs through one of the
# crossing schemes (two-flop synchronizer, or a word held stable under a four-phase handshake).
# Each such path is bounded to one rx_clk period from launch to capture pin, clock latency
# left out, and has no hold check, because the receiving side samples it only once it is stable.
set crossing_bound 8.51
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rx_clk]
