read_db $::env(UBR_ODB)

# UTILIZATION
# Placed standard cells (logic, buffers, tree, hold and antenna cells; no fill or decap) over
# the core less the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        incr fillers
    } elseif {[$inst isPlaced]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } else {
        error "[$inst getName] is not placed"
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} { error "no placed cells or no free core area" }

set out [open $::env(UBR_UTILIZATION_TSV) w]
puts $out [join {cell_area_um2 free_area_um2 utilization core_area_um2 macro_area_um2 cells fill_and_decap} \t]
puts $out [join [list [format %.2f $cell_area] [format %.2f $free_area] [format %.6f [expr {$cell_area / $free_area}]] \
    [format %.2f $core_area] [format %.2f $macro_area] $cells $fillers] \t]
close $out
puts [format "utilization %.2f%%: %.0f um2 of %d cells over %.0f um2 (core %.0f um2 less macros %.0f um2)" \
    [expr {100 * $cell_area / $free_area}] $cell_area $cells $free_area $core_area $macro_area]
puts "$fillers fill and decap cells left out"
