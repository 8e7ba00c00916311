foreach library $::env(UBR_LIBERTY) {
    read_liberty $library
}
read_db $::env(UBR_ODB)
read_spef $::env(UBR_SPEF)

# CONSTRAINTS
# The SDC drives every input with a sg13g2_buf_2. A model must leave the driver to the chip,
# and OpenSTA's write_timing_model counts a driving cell into every arc of its port (52 ps on
# this block's clock-to-output arcs, up to 0.36 ns on its setup and hold arcs), so
# set_driving_cell does nothing while the SDC is read. No command takes a driving cell off
# again, and one hides a later set_drive or set_input_transition.
proc set_driving_cell {args} {}
foreach sdc $::env(UBR_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The set_load of the SDC is timed only once the parasitics are read again.
read_spef $::env(UBR_SPEF)

# IDEAL INPUTS
foreach port [all_inputs] {
    foreach edge {rise fall} {
        set slew [get_property $port slew_max_$edge]
        if {$slew > 0.0} {
            error "[get_full_name $port] has a $edge slew of $slew ns, so its driver is still counted"
        }
    }
}

# MODEL
write_timing_model -library_name $::env(UBR_LIBRARY) $::env(UBR_MODEL)
