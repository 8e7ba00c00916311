# Port budgets count from the mean clock arrival at the registers: before the clock tree
# at_mean_arrival gives the clock alone, after it a reference pin near the mean.
source /opt/signoff/sdc.tcl
set rx_clk_edge [at_mean_arrival rx_clk]
set hclk_edge [at_mean_arrival hclk]

# STREAM IN
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast rx_rst_n}]
set_input_delay {*}$rx_clk_edge -max $stream_in_budget $stream_in
set_input_delay {*}$rx_clk_edge -min 0.0 $stream_in
set_output_delay {*}$rx_clk_edge -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$rx_clk_edge -min 0.0 [get_ports s_axis_tready]

# TIMING OFFSET
set timing_offset [get_ports {toff_valid toff_data[*]}]
set_output_delay {*}$rx_clk_edge -max $timing_offset_budget $timing_offset
set_output_delay {*}$rx_clk_edge -min 0.0 $timing_offset

# STREAM OUT
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$rx_clk_edge -max $stream_out_budget $stream_out
set_output_delay {*}$rx_clk_edge -min 0.0 $stream_out
set_input_delay {*}$rx_clk_edge -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay {*}$rx_clk_edge -min 0.0 [get_ports m_axis_tready]

# AHB SLAVE
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$hclk_edge -max $ahb_budget $ahb_in
set_input_delay {*}$hclk_edge -min 0.0 $ahb_in
set_output_delay {*}$hclk_edge -max $ahb_budget $ahb_out
set_output_delay {*}$hclk_edge -min 0.0 $ahb_out

# TEST
# scan_en and test_mode are timed to rx_clk. They reach the hclk registers too, where the
# crossing bound covers them. Each scan_in and scan_out bit belongs to the clock of its chain.
source [file join [file dirname [info script]] ubr_scan_chains.tcl]
set test_share 0.4
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$rx_clk_edge -max [expr {$test_share * $rx_clk_period}] $test_controls
set_input_delay {*}$rx_clk_edge -min 0.0 $test_controls
set chain 0
foreach clock $scan_chain_clocks {
    set edge [expr {$clock eq "rx_clk" ? $rx_clk_edge : $hclk_edge}]
    set budget [expr {$test_share * [set ${clock}_period]}]
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
    incr chain
}
