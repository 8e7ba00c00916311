foreach lef $::env(UBR_LEFS) {
    read_lef $lef
}
read_def $::env(UBR_DEF)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(UBR_RCX_RULES)
write_spef $::env(UBR_SPEF)
