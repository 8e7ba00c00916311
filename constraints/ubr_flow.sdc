set constraints_dir [file dirname [info script]]

# CLOCKS
set rx_clk_period 8.51
set hclk_period 20.0
source [file join $constraints_dir ubr_clocks.tcl]

# MODE
# scan_en stays free here, so that hold repair sees the shift paths beside the functional ones.
# test_mode is held at 0: its reset bypass only shifts at 50 ns, and left free it would time
# the reset ports straight to every flop at the functional period.
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
# The flow repairs to 1.0 ns, under the 1.2 ns limit, because detailed routing and extraction
# raised a few slews past the limit that repair had met on the global routes.
set max_transition_ns 1.0
source [file join $constraints_dir ubr_environment.tcl]

# PORTS
set stream_in_budget 3.4
set timing_offset_budget 3.4
set stream_out_budget 3.8
set ahb_budget 11.0
source [file join $constraints_dir ubr_ports.tcl]

# CROSSINGS
source [file join $constraints_dir ubr_crossings.tcl]

# SCAN ENABLE
# scan_en is constant in the functional mode and switches only at the 50 ns tester clock, so
# the flow gives its fan-out tree the whole functional period instead of the 40% port budget.
set_input_delay {*}$rx_clk_edge -max 0.0 [get_ports scan_en]
