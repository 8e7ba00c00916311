set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(UBR_HALO) * $dbu)}]

# SPARE MIX
# A cluster holds what a metal fix usually needs: two-input gates and inverters for new
# decodes, one each of the wider and mixed gates, buffers and a delay cell, and two scan
# flops. The gates the change maps onto are of drive 2 and there are two buffers, because
# the clusters lie about 200 um apart, and a drive-1 gate on such a net misses the ECO's
# 0.8 ns transition limit at the slow corner. A channel group holds the small gates, the buffer and two delay cells,
# because hold binds on the bank registers there.
set cluster_mix {
    nand2 sg13g2_nand2_2 3
    nor2 sg13g2_nor2_2 3
    inv sg13g2_inv_2 3
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    xor2 sg13g2_xor2_1 1
    mux2 sg13g2_mux2_1 1
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    buf sg13g2_buf_4 2
    delay sg13g2_dlygate4sd3_1 1
    flop sg13g2_sdfrbpq_1 2
}
set channel_mix {
    nand2 sg13g2_nand2_2 2
    nor2 sg13g2_nor2_2 2
    inv sg13g2_inv_2 2
    buf sg13g2_buf_4 1
    delay sg13g2_dlygate4sd3_1 2
}
set tie_fanout $::env(UBR_CLOCK_MAX_FANOUT)
set group_rows 3

# STANDARD-CELL AREAS
# The canyon between the stacks, the band above them and the channels between the banks of
# each pair, all found from the macros.
set west {}
set east {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
        lappend west $inst
    } else {
        lappend east $inst
    }
}
set canyon_left [expr {[tcl::mathfunc::max {*}[lmap inst $west {[$inst getBBox] xMax}]] + $halo}]
set canyon_right [expr {[tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]] - $halo}]
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap inst [concat $west $east] {[$inst getBBox] yMax}]] + $halo}]

set channels {}
foreach stack [list $west $east] {
    set banks {}
    foreach inst $stack {
        if {[string match RM_IHPSG13_1P_512x64_* [[$inst getMaster] getName]]} {
            lappend banks [list [[$inst getBBox] yMin] $inst]
        }
    }
    set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
    foreach {lower upper} $banks {
        set low [$lower getBBox]
        lappend channels [list [$low xMin] [expr {[$low yMax] + $halo}] [$low xMax] [expr {[[$upper getBBox] yMin] - $halo}]]
    }
}

# SITES
# Rows, and the hard blockages (halos and channel screens) that lie across them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]

proc site_free {row x width} {
    upvar blocked blocked taken taken
    lassign $row row_left row_bottom row_right row_top
    if {$x < $row_left || $x + $width > $row_right} { return 0 }
    foreach box [concat $blocked [dict get $taken $row_bottom]] {
        lassign $box left bottom right top
        if {$bottom < $row_top && $top > $row_bottom && $left < $x + $width && $right > $x} {
            return $right
        }
    }
    return -1
}

# Tied inputs of a master: flop resets high, all else low. Clock and scan pins stay live.
proc tied_pins {master} {
    set low {}
    set high {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getName] {
            CLK - SCE - SCD { }
            RESET_B { lappend high [$mterm getName] }
            default { lappend low [$mterm getName] }
        }
    }
    return [list $low $high]
}

# Cells of a group go side by side in the rows nearest its centre, a third of its width in
# each, on free sites only. The group's tie cells, at most the kit's fan-out each, come last.
proc place_group {group mix x y} {
    upvar block block db db rows rows taken taken blocked blocked group_rows group_rows tie_fanout tie_fanout
    set cells {}
    set width 0
    set low 0
    set high 0
    foreach {kind master count} $mix {
        set cell_master [$db findMaster $master]
        lassign [tied_pins $cell_master] low_pins high_pins
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list "spare_${group}_${kind}_$index" $cell_master]
            incr width [$cell_master getWidth]
            incr low [llength $low_pins]
            incr high [llength $high_pins]
        }
    }
    foreach {level count} [list lo $low hi $high] {
        set master [$db findMaster sg13g2_tie$level]
        for {set index 0} {$index * $tie_fanout < $count} {incr index} {
            lappend cells [list "spare_${group}_tie${level}_$index" $master]
            incr width [$master getWidth]
        }
    }

    set share [expr {$width / $group_rows}]
    set candidates [lsort -integer -index 0 [lmap row $rows {
        lassign $row left bottom right top
        if {$x < $left || $x > $right} continue
        list [expr {abs(($bottom + $top) / 2 - $y)}] $row
    }]]
    set placed {}
    foreach candidate $candidates {
        if {[llength $cells] == 0} break
        set row [lindex $candidate 1]
        lassign $row left bottom right top orient site
        if {![dict exists $taken $bottom]} { dict set taken $bottom {} }
        set cursor [expr {$left + max(0, ($x - $share / 2 - $left) / $site) * $site}]
        set used 0
        while {[llength $cells] > 0 && $used < $share + $site} {
            lassign [lindex $cells 0] name master
            set cell_width [$master getWidth]
            if {$cursor > $x + $share} break
            set free [site_free $row $cursor $cell_width]
            if {$free == 0} break
            if {$free > 0} {
                set cursor [expr {$left + (($free - $left + $site - 1) / $site) * $site}]
                continue
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus FIRM
            dict lappend taken $bottom [list $cursor $bottom [expr {$cursor + $cell_width}] $top]
            lappend placed $inst
            set cells [lrange $cells 1 end]
            incr cursor $cell_width
            incr used $cell_width
        }
    }
    if {[llength $cells] > 0} {
        utl::error FLW 961 "spare group $group at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) has no room for [llength $cells] cells"
    }
    return $placed
}

# Inputs go to the group's tie cells in order, at most the kit's fan-out on each.
proc tie_group {group insts} {
    upvar block block tie_fanout tie_fanout
    set ties [dict create lo {} hi {}]
    set gates {}
    foreach inst $insts {
        if {[regexp {^spare_.*_tie(lo|hi)_[0-9]+$} [$inst getName] -> level]} {
            dict lappend ties $level $inst
        } else {
            lappend gates $inst
        }
    }
    set pins [dict create lo {} hi {}]
    foreach inst $gates {
        lassign [tied_pins [$inst getMaster]] low high
        foreach pin $low { dict lappend pins lo [$inst findITerm $pin] }
        foreach pin $high { dict lappend pins hi [$inst findITerm $pin] }
    }
    foreach level {lo hi} output {L_LO L_HI} value {low high} {
        set index 0
        foreach tie [dict get $ties $level] {
            set net [odb::dbNet_create $block [regsub {tie(lo|hi)_} [$tie getName] "${value}_"]]
            [$tie findITerm $output] connect $net
            foreach iterm [lrange [dict get $pins $level] $index [expr {$index + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr index $tie_fanout
        }
    }
}

# CLUSTERS
# A grid over the canyon and the band, each cell of the grid at most UBR_SPARE_PITCH wide
# and tall, with a cluster at its centre.
set pitch [expr {round($::env(UBR_SPARE_PITCH) * $dbu)}]
set areas [list \
    [list $canyon_left [$core yMin] $canyon_right $band_bottom] \
    [list [$core xMin] $band_bottom [$core xMax] [$core yMax]]]
set clusters {}
foreach area $areas {
    lassign $area left bottom right top
    set columns [expr {int(ceil(double($right - $left) / $pitch))}]
    set lines [expr {int(ceil(double($top - $bottom) / $pitch))}]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend clusters [list [expr {$left + round(($column + 0.5) * ($right - $left) / $columns)}] \
                [expr {$bottom + round(($line + 0.5) * ($top - $bottom) / $lines)}]]
        }
    }
}

# CHANNEL GROUPS
# Along the middle of each channel, at most UBR_SPARE_CHANNEL_PITCH apart.
set channel_pitch [expr {round($::env(UBR_SPARE_CHANNEL_PITCH) * $dbu)}]
set channel_groups {}
set channel 0
foreach box $channels {
    lassign $box left bottom right top
    set count [expr {int(ceil(double($right - $left) / $channel_pitch))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend channel_groups [list "k${channel}_[format %02d $index]" \
            [expr {$left + round(($index + 0.5) * ($right - $left) / $count)}] [expr {($bottom + $top) / 2}]]
    }
    incr channel
}

# FLOP CLOCKS
# A cluster's flops take the clock of the registers around it: hclk on the AHB side.
set clock_nets [dict create]
set register_places {}
foreach clock {rx_clk hclk} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend register_places [list $x $y $clock]
    }
}
proc nearest_clock {x y} {
    upvar register_places register_places
    set best ""
    set distance inf
    foreach place $register_places {
        lassign $place register_x register_y clock
        set here [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $clock
        }
    }
    return $best
}

# PLACE AND TIE
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
set area 0
set flops [dict create rx_clk 0 hclk 0]
set index 0
foreach place $clusters {
    lassign $place x y
    set group "c[format %02d $index]"
    set insts [place_group $group $cluster_mix $x $y]
    tie_group $group $insts
    set clock [nearest_clock $x $y]
    foreach inst $insts {
        if {[[$inst getMaster] isSequential]} {
            [$inst findITerm CLK] connect [dict get $clock_nets $clock]
            [$inst findITerm SCE] connect $scan_enable
            dict incr flops $clock
        } else {
            $inst setDoNotTouch 1
        }
    }
    incr count [llength $insts]
    incr index
}
set cluster_count $index
foreach place $channel_groups {
    lassign $place group x y
    set insts [place_group $group $channel_mix $x $y]
    tie_group $group $insts
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
    incr count [llength $insts]
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
}
utl::info FLW 963 [format "spares: %d clusters and %d channel groups, %d cells, %.0f um2, flops %d on rx_clk and %d on hclk" \
    $cluster_count [llength $channel_groups] $count $area [dict get $flops rx_clk] [dict get $flops hclk]]
