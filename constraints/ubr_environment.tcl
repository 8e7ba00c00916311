# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DESIGN RULES
# The ECO rounds tighten the slew limit by setting max_transition_ns before this file is read.
if {![info exists max_transition_ns]} {
    set max_transition_ns 1.2
}
set_max_transition $max_transition_ns [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
