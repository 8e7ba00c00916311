set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
        set scan_master [$db findMaster sg13g2_s$flop]
        set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}

# OUTLINE
# Scan flops and the tree, repair and hold cells are counted in before the utilization is applied.
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $::env(UBR_TREE_AND_REPAIR_GROWTH))}]
set core_area [expr {$macro_area + $placed_area / $::env(UBR_UTILIZATION)}]
set site_width 0.48
set row_height 3.78
set height [expr {ceil(sqrt($core_area / $::env(UBR_ASPECT)) / $row_height) * $row_height}]
set width [expr {ceil($::env(UBR_ASPECT) * $height / $site_width) * $site_width}]

# The two macro stacks set a floor under the outline: a canyon between them and a band above.
set bank [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set buffer [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set stack_width [expr {max([$bank getWidth], [$buffer getWidth]) / double($dbu)}]
set stack_height [expr {(4 * [$bank getHeight] + [$buffer getHeight]) / double($dbu) \
    + 2 * $::env(UBR_CHANNEL) + 2 * $::env(UBR_BACK_TO_BACK)}]
set least_width [expr {ceil((2 * $stack_width + $::env(UBR_MIN_CANYON)) / $site_width) * $site_width}]
set least_height [expr {ceil(($stack_height + $::env(UBR_MIN_BAND)) / $row_height) * $row_height}]
if {$width < $least_width || $height < $least_height} {
    utl::warn FLW 903 [format "outline: %.2f x %.2f um from the area is below the stacks' floor, raised to fit" $width $height]
    set width [expr {max($width, $least_width)}]
    set height [expr {max($height, $least_height)}]
}
set height [format %.2f $height]
set width [format %.2f $width]
utl::info FLW 901 [format "outline: cells %.0f um2, scan growth %.0f um2, placed estimate %.0f um2, macros %.0f um2" \
    $cell_area $scan_growth $placed_area $macro_area]
utl::info FLW 902 [format "outline: core %.0f um2, %s x %s um" $core_area $width $height]

# FROZEN OUTLINE
if {[info exists ::env(UBR_CORE_WIDTH)] && $::env(UBR_CORE_WIDTH) ne ""} {
    set width [format %.2f $::env(UBR_CORE_WIDTH)]
    set height [format %.2f $::env(UBR_CORE_HEIGHT)]
    utl::info FLW 904 [format "outline: frozen core %s x %s um, %.1f%% projected utilization" $width $height \
        [expr {100.0 * $placed_area / ($width * $height - $macro_area)}]]
}

# The die adds a thin margin for the rails at the core edge; there is no ring.
set margin_x $::env(UBR_CORE_MARGIN_X)
set margin_y $::env(UBR_CORE_MARGIN_Y)
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
