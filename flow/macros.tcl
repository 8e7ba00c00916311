set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS BY MASTER
# Banks are numbered by the indexes in their instance names (pair, then SRAM within the pair).
set banks {}
set lss {}
set bcoef {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        RM_IHPSG13_1P_512x64_* {
            lappend banks [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
        }
        RM_IHPSG13_1P_256x64_* {
            if {[string match *lss* [$inst getName]]} {
                lappend lss $inst
            } elseif {[string match *bcoef* [$inst getName]]} {
                lappend bcoef $inst
            }
        }
    }
}
if {[llength $banks] != 8 || [llength $lss] != 1 || [llength $bcoef] != 1} {
    utl::error FLW 910 "expected 8 node-table banks, u_lss and u_bcoef; found [llength $banks], [llength $lss] and [llength $bcoef]"
}
set banks [lmap entry [lsort -index 0 -dictionary $banks] {lindex $entry 1}]

# STACKS
# From the south: a channel between the banks of each pair, whose pins face each other,
# and pairs standing back to back. The buffer SRAM on top faces north into the band.
proc place_stack {insts left} {
    upvar block block dbu dbu core_bottom core_bottom
    set y $core_bottom
    set orients {MX R0 MX R0 MX}
    set gaps [list $::env(UBR_CHANNEL) $::env(UBR_BACK_TO_BACK) $::env(UBR_CHANNEL) $::env(UBR_BACK_TO_BACK) 0]
    set index 0
    foreach inst $insts orient $orients gap $gaps {
        set master [$inst getMaster]
        set height [expr {[$master getHeight] / double($dbu)}]
        set width [expr {[$master getWidth] / double($dbu)}]
        set x [expr {$left eq "west" ? $::core_left : $::core_right - $width}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        utl::info FLW 911 [format "%s %s at (%.2f, %.2f) %s" [$inst getName] [$master getName] $x $y $orient]
        set y [expr {$y + $height + $gap}]
    }
    return [expr {$y}]
}
set ::core_left $core_left
set ::core_right $core_right
set west_top [place_stack [concat [lrange $banks 0 3] $lss] west]
set east_top [place_stack [concat [lrange $banks 4 7] $bcoef] east]

# LEGALITY
# Every macro lies in the core, on the manufacturing grid and clear of the others.
set halo $::env(UBR_HALO)
set stack [concat $banks $lss $bcoef]
set grid [expr {round(0.005 * $dbu)}]
foreach inst $stack {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 912 "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 913 "[$inst getName] is off the manufacturing grid"
    }
    foreach other $stack {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            utl::error FLW 914 "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {$west_top > $core_top - $halo || $east_top > $core_top - $halo} {
    utl::error FLW 915 [format "the stacks (%.2f, %.2f um) do not fit under the core top at %.2f um" $west_top $east_top $core_top]
}
foreach inst $stack {
    $inst setPlacementStatus FIRM
}
