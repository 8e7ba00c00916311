# RX_CLK
create_clock -name rx_clk -period $rx_clk_period [get_ports rx_clk]
set_clock_uncertainty -setup 0.25 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.04 [get_clocks rx_clk]

# HCLK
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks hclk]
