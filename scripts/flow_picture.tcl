set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(UBR_DEF)

# VIEW
set options {}
foreach {control visible} {
    "Nets/Power" false
    "Nets/Ground" false
    "Misc/Instances/Names" false
    "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $visible]
}

set width [expr {[info exists ::env(UBR_IMAGE_WIDTH)] ? $::env(UBR_IMAGE_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(UBR_IMAGE)
