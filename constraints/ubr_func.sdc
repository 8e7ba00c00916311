set constraints_dir [file dirname [info script]]

# CLOCKS
set rx_clk_period 8.51
set hclk_period 20.0
source [file join $constraints_dir ubr_clocks.tcl]

# MODE
# Functional mode holds the scan multiplexers and the reset and clock-gate test bypasses off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
source [file join $constraints_dir ubr_environment.tcl]

# PORTS
set stream_in_budget 3.4
set timing_offset_budget 3.4
set stream_out_budget 3.8
set ahb_budget 11.0
source [file join $constraints_dir ubr_ports.tcl]

# CROSSINGS
source [file join $constraints_dir ubr_crossings.tcl]
