# Clock of each scan chain, by index of scan_in and scan_out. rx_clk holds about 25 times
# the flops of hclk, so seven chains share rx_clk and one takes hclk.
set scan_chain_clocks {rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk hclk}
