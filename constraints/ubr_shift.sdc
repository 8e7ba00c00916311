set constraints_dir [file dirname [info script]]

# CLOCKS
# Both clocks come from the tester at 50 ns.
set rx_clk_period 50.0
set hclk_period 50.0
source [file join $constraints_dir ubr_clocks.tcl]

# MODE
# Shift mode holds test_mode and scan_en high, so every flop loads from its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ENVIRONMENT
source [file join $constraints_dir ubr_environment.tcl]

# PORTS
set stream_in_budget 20.0
set timing_offset_budget 20.0
set stream_out_budget 20.0
set ahb_budget 20.0
source [file join $constraints_dir ubr_ports.tcl]

# CROSSINGS
source [file join $constraints_dir ubr_crossings.tcl]
