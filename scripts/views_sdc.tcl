foreach library $::env(UBR_LIBERTY) {
    read_liberty $library
}
read_db $::env(UBR_ODB)
read_spef $::env(UBR_SPEF)
read_sdc $::env(UBR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(UBR_SPEF)

# SUMMARY
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
