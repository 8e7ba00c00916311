# LAYOUT
# The flow's own databases are not readable here, so a routed layout comes as DEF with the
# kit's LEFs, or as the database that the sign-off exports.
set layout $::env(UBR_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_lef $platform/lef/$sram.lef
    }
    read_def $layout
}

# AREAS
# Utilization is the placed standard-cell area (logic, buffers, tree, hold and antenna cells,
# no fill or decap) over the core area less the macro area.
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
if {$cells == 0 || $macro_area <= 0 || $free_area <= 0} {
    error "$layout: $cells placed cells, macro area $macro_area um2, free area $free_area um2"
}
puts [format "areas of %s: %.0f um2 of %d cells over %.0f um2 (core %.0f um2 less macros %.0f um2), %d fill and decap cells left out" \
    $layout $cell_area $cells $free_area $core_area $macro_area $fillers]

# BOUNDS
set target $::env(UBR_UTILIZATION)
set tolerance $::env(UBR_UTILIZATION_TOLERANCE)
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
proc within {label utilization} {
    set ok [expr {$utilization >= $::low - 1e-9 && $utilization <= $::high + 1e-9}]
    puts [format "%s utilization %.2f%% (%s): %.1f%% to %.1f%% required" [expr {$ok ? "PASS" : "FAIL"}] \
        [expr {100 * $utilization}] $label [expr {100 * $::low}] [expr {100 * $::high}]]
    return $ok
}

set utilization [expr {$cell_area / $free_area}]
if {![info exists ::env(UBR_UTILIZATION_SELF_TEST)]} {
    if {![within "as laid out" $utilization]} { exit 1 }
    exit 0
}

# SELF-TEST
# The layout's own figure must pass, and a point beyond either bound must fail.
set wrong 0
foreach {label figure expected} [list "as laid out" $utilization 1 \
        "doctored below" [expr {$low - 0.01}] 0 "doctored above" [expr {$high + 0.01}] 0] {
    if {[within $label $figure] != $expected} {
        puts "self-test: the $label figure came out [expr {$expected ? {failing} : {passing}}]"
        incr wrong
    }
}
if {$wrong > 0} {
    puts "utilization self-test FAILED"
    exit 1
}
puts "utilization self-test passed: the layout passes, and a figure below or above the bounds fails"
