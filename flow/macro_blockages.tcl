set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS BY STACK
# The same order as the placement: banks by the indexes in their names, then the buffer SRAM.
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_512x64_* $master]} {
        lappend banks [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
        lappend buffers $inst
    }
}
set banks [lmap entry [lsort -index 0 -dictionary $banks] {lindex $entry 1}]

# PLACER BLOCKAGES
# The macro placer leaves soft blockages over its halos even for fixed macros, and these would
# close the channels. They are replaced by the halos and channel screens below.
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}

# HALOS AND CHANNELS
# Each macro keeps a hard halo. The channels between facing banks hold the bank registers
# and read selects, so they stay open to cells but below the core's density.
set halo $::env(UBR_HALO)
proc blockage {x1 y1 x2 y2 {density 0}} {
    upvar block block dbu dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$density > 0} {
        $blockage setMaxDensity $density
    }
    return $blockage
}
set stack [concat $banks $buffers]
foreach inst $stack {
    set box [$inst getBBox]
    set x1 [expr {max($core_left, [$box xMin] / double($dbu) - $halo)}]
    set x2 [expr {min($core_right, [$box xMax] / double($dbu) + $halo)}]
    set y1 [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}]
    set y2 [expr {min($core_top, [$box yMax] / double($dbu) + $halo)}]
    blockage $x1 $y1 $x2 $y2
}

# CHANNELS
# The bank registers of a pair are fenced into the channel between its banks, at the macros'
# pins, so that only the pair's shared buses leave the channel. The fence is inclusive, so
# that the buffers of the reset, scan enable and clock trees can reach the registers inside
# it. (The placer takes partial blockages as full ones, so none is used here.)
set pair 0
set found [dict create]
foreach {lower upper} [expr {$::env(UBR_CHANNEL_FENCE) ? $banks : {}}] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set name "channel_$pair"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$low xMin] [expr {[$low yMax] + round($halo * $dbu)}] \
        [$low xMax] [expr {[$high yMin] - round($halo * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set prefix [string range [$lower getName] 0 [string last ".u_bank" [$lower getName]]]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[string first $prefix [$inst getName]] == 0} {
            dict set members [$inst getName] $inst
        }
    }

    # Synthesis leaves the pair's gates unnamed, so a gate that ties two or more of the pair's
    # cells together (the read select, the mask fan-out) joins them.
    set ties [dict create]
    dict for {member inst} $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set neighbour_name [$neighbour getName]
                if {[dict exists $members $neighbour_name] || [[$neighbour getMaster] isBlock]} continue
                if {[[$neighbour getMaster] isSequential]} continue
                dict set ties $neighbour_name [$net getName] 1
                dict set found $neighbour_name $neighbour
            }
        }
    }
    set gates 0
    dict for {neighbour_name nets} $ties {
        if {[dict size $nets] >= 2} {
            dict set members $neighbour_name [dict get $found $neighbour_name]
            incr gates
        }
    }
    dict for {member inst} $members {
        $group addInst $inst
    }
    utl::info FLW 921 "$name holds [dict size $members] cells of ${prefix}*, $gates of them unnamed gates"
    incr pair
}

# CHANNEL SCREENS
# The placer takes a partial blockage as a full one, so the channels are screened by hard
# blockages one row high, every UBR_CHANNEL_SCREEN_ROWS rows. That keeps their cell density
# below the core's while the bank registers still sit at the macros' pins.
set row [[lindex [$block getRows] 0] getSite]
set row [$row getHeight]
foreach {lower upper} [expr {$::env(UBR_CHANNEL_SCREEN_ROWS) > 0 ? $banks : {}}] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set bottom [expr {[$low yMax] + round($halo * $dbu)}]
    set top [expr {[$high yMin] - round($halo * $dbu)}]
    set first [expr {(($bottom + $row - 1) / $row + 1) * $row}]
    for {set y $first} {$y + $row <= $top} {incr y [expr {$::env(UBR_CHANNEL_SCREEN_ROWS) * $row}]} {
        odb::dbBlockage_create $block [$low xMin] $y [$low xMax] [expr {$y + $row}]
    }
}
