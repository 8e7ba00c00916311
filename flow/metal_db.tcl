set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(UBR_SRAM_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(UBR_METAL_IN_DEF)
write_db $::env(UBR_METAL_OUT_ODB)
