set platform $::env(PLATFORM_DIR)
set report_dir $::env(SYNTH_REPORT_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Scan flops come in after the floorplan, and delay cells only from hold repair.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register of the RTL keeps its flop and its polarity, so that the rtl check and the
# equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# High effort gave 1.6% less cell area than medium at the same clock on this design, and max
# effort nothing more.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# RESULTS
report_results
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 10 > $report_dir/checks.txt
report_estimate > $report_dir/estimate.txt
write_netlist $::env(SYNTH_NETLIST)
