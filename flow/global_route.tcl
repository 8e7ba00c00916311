source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set out $::env(UBR_GRT_DIR)
file delete -force $out/congestion.rpt

# GLOBAL ROUTE
# The route is kept even where it overflows, so that the report shows where.
pin_access
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt \
    -allow_congestion -verbose

# CONGESTION BY REGION
# Each overflowing gcell of the report is counted in the region that holds its centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [dict create]
set halo $::env(UBR_HALO)
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc region_of {x y} {
    upvar macros macros dbu dbu halo halo
    set stack_top 0
    foreach box $macros {
        set stack_top [expr {max($stack_top, [$box yMax])}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return over_macros }
    }
    if {$y > $stack_top} { return band }
    foreach box $macros {
        if {$x >= [$box xMin] && $x <= [$box xMax]} { return channels }
    }
    return canyon
}
set markers 0
if {[file exists $out/congestion.rpt]} {
    set file [open $out/congestion.rpt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
            set region [region_of [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}]]
            dict incr regions $region
            incr markers
        }
    }
    close $file
}

# OUTLINE FOR THE CONGESTION PICTURE
set outline [open $out/outline.tsv w]
set die [$block getDieArea]
puts $outline [format "die die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $outline [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outline

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set summary [open $out/summary.txt w]
puts $summary "overflowing gcells: $markers"
foreach region {channels canyon band over_macros} {
    puts $summary [format "  %-12s %d" $region [expr {[dict exists $regions $region] ? [dict get $regions $region] : 0}]]
}
puts $summary [format "worst setup slack (slow, global routes): %.3f ns" [sta::worst_slack -max]]
puts $summary [format "worst hold slack (fast, global routes): %.3f ns" [sta::worst_slack -min]]
close $summary
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $out/timing.rpt
