set platform $::env(PLATFORM_DIR)

# LIBRARY
# Only the masters that the base holds as spares may be chosen.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use *
unset_dont_use $::env(DELTA_MASTERS)
set_port_buffer -none

# DELTA
# Built for depth: each level of the delta becomes a hop between spares, and the longest
# path crosses between the clocks.
read_rtl -top $::env(DELTA_TOP) $::env(DELTA_FILE)
synthesize -effort high -goal balanced -period 2.0
report_cell_usage
write_netlist -noattr $::env(DELTA_NETLIST)
