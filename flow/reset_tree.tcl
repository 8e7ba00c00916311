set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(UBR_HALO) * $dbu)}]

# RESET TREES
# Each reset leaves u_rst through its test-mode multiplexer and reaches about 1,400 (rx_clk)
# and 220 (hclk) pins. The buffers that the floorplan's timing repair left on these nets are
# taken out, and the sinks are driven by a planned tree instead: leaves of at most 8 sinks
# within 150 um, then levels of at most 4 buffers, and a root buffer for the last 8 or fewer
# beside the multiplexer, which is too weak for a long wire. Every other buffer stands at
# the centroid of its loads, and legalization places it later.
set fanout $::env(UBR_CLOCK_MAX_FANOUT)
set leaf_master [$db findMaster sg13g2_buf_4]
set leaf_diameter [expr {round(150 * $dbu)}]
set branch_fanout 4

# Above the leaves the buffers are drive 16, with repeaters every 800 um at most. With drive 8
# and the same spacing the placement's repair still judged one rx_clk net open to switching
# neighbours, and a spacing of 400 um made the far branches two levels deeper.
set branch_master [$db findMaster sg13g2_buf_16]
set reach [expr {round(800 * $dbu)}]

# MACRO KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# MACRO CHANNELS
# Loads between the macros of a stack are clustered with those of their own channel until
# one node is left there, because a group across a macro needs a detour round the stack.
# That node is then fed from a repeater at the channel's mouth on the canyon side.
set stacks {}
set mouths {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
    set outline {}
    foreach box $keepouts {
        lassign $box x_min y_min x_max y_max
        if {($x_min + $x_max) / 2 < $middle ? $side ne "west" : $side ne "east"} continue
        if {![llength $outline]} { set outline $box }
        lassign $outline low_x low_y high_x high_y
        set outline [list [expr {min($low_x, $x_min)}] [expr {min($low_y, $y_min)}] \
            [expr {max($high_x, $x_max)}] [expr {max($high_y, $y_max)}]]
    }
    if {![llength $outline]} continue
    dict set stacks $side $outline
    dict set mouths $side [lindex $outline [expr {$side eq "west" ? 2 : 0}]]
}

proc region {x y} {
    upvar 1 stacks stacks keepouts keepouts
    foreach {side outline} $stacks {
        lassign $outline x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
        set below 0
        foreach box $keepouts {
            if {[lindex $box 0] < $x && [lindex $box 2] > $x && [lindex $box 3] <= $y} { incr below }
        }
        return ${side}_$below
    }
    return open
}

# A centroid inside one of the boxes is moved to the nearest point outside them all and inside
# the core, because legalization only searches nearby rows. A node of a channel keeps clear
# of the macros' halos, and any other node of the stacks' outlines.
proc clear_of {boxes x y} {
    upvar 1 core core
    set best ""
    foreach {step_x step_y} {-1 0 1 0 0 -1 0 1} {
        set point_x $x
        set point_y $y
        set moved 1
        while {$moved} {
            set moved 0
            foreach box $boxes {
                lassign $box x_min y_min x_max y_max
                if {$point_x <= $x_min || $point_x >= $x_max || $point_y <= $y_min || $point_y >= $y_max} continue
                if {$step_x < 0} { set point_x $x_min }
                if {$step_x > 0} { set point_x $x_max }
                if {$step_y < 0} { set point_y $y_min }
                if {$step_y > 0} { set point_y $y_max }
                set moved 1
            }
        }
        if {$point_x < [$core xMin] || $point_x > [$core xMax] || $point_y < [$core yMin] || $point_y > [$core yMax]} continue
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point_x $point_y] }
    }
    if {$best eq ""} { return [list $x $y] }
    return [lrange $best 1 2]
}

# PLACE CLUSTERS
# Nodes are {object x y}. The set is cut across its longer side into groups of at most the
# fan-out, with the count split in proportion to the groups on each side, and a group wider
# than the diameter is cut again.
proc cluster {nodes size diameter} {
    set count [llength $nodes]
    if {$count <= 1} { return [list $nodes] }
    set groups [expr {($count + $size - 1) / $size}]
    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$groups == 1} {
        if {max($width, $height) <= $diameter} { return [list $nodes] }
        set groups 2
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $nodes]
    set first [expr {$groups / 2}]
    set cut [expr {round(double($count) * $first / $groups)}]
    return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
        [cluster [lrange $sorted $cut end] $size $diameter]]
}

proc centroid {nodes} {
    set sum_x 0
    set sum_y 0
    foreach node $nodes {
        set sum_x [expr {$sum_x + [lindex $node 1]}]
        set sum_y [expr {$sum_y + [lindex $node 2]}]
    }
    set count [llength $nodes]
    return [list [expr {round(double($sum_x) / $count)}] [expr {round(double($sum_y) / $count)}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Spare cells are never part of a tree, even a spare buffer.
proc tree_buffer {inst} {
    expr {![string match spare_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# PATHS AROUND THE MACROS
# A wire of the tree never crosses a macro, where it would run on Metal5 over the SRAM and the
# placement's repair takes it for a reset net that switching neighbours could flip. Where the
# box between a driver and its load holds a macro, the shortest path of two or three legs
# along the macros' halos is taken instead, and a repeater stands at each corner so that the
# router follows it.
proc crosses {from_x from_y to_x to_y} {
    upvar 1 keepouts keepouts
    set low_x [expr {min($from_x, $to_x)}]
    set high_x [expr {max($from_x, $to_x)}]
    set low_y [expr {min($from_y, $to_y)}]
    set high_y [expr {max($from_y, $to_y)}]
    foreach box $keepouts {
        lassign $box x_min y_min x_max y_max
        if {$high_x > $x_min && $low_x < $x_max && $high_y > $y_min && $low_y < $y_max} { return 1 }
    }
    return 0
}

proc corners {from_x from_y to_x to_y} {
    upvar 1 keepouts keepouts core core
    if {![crosses $from_x $from_y $to_x $to_y]} { return {} }
    set paths [list [list $to_x $from_y] [list $from_x $to_y]]
    foreach box $keepouts {
        foreach edge_x [list [lindex $box 0] [lindex $box 2]] {
            if {$edge_x <= [$core xMin] || $edge_x >= [$core xMax]} continue
            lappend paths [list $edge_x $from_y $edge_x $to_y]
        }
        foreach edge_y [list [lindex $box 1] [lindex $box 3]] {
            if {$edge_y <= [$core yMin] || $edge_y >= [$core yMax]} continue
            lappend paths [list $from_x $edge_y $to_x $edge_y]
        }
    }
    set best ""
    foreach path $paths {
        set points [concat [list $from_x $from_y] $path [list $to_x $to_y]]
        set clear 1
        set length 0
        foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
            if {[crosses $x1 $y1 $x2 $y2] && ($x1 == $x2 || $y1 == $y2)} { set clear 0 }
            incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        if {$clear && ($best eq "" || $length < [lindex $best 0])} { set best [list $length $path] }
    }
    if {$best eq ""} { return {} }
    return [lindex $best 1]
}

proc repeater {x y} {
    upvar 1 block block branch_master branch_master tree tree repeaters repeaters domain domain
    incr repeaters
    set name "reset_tree_${domain}_repeater_$repeaters"
    set inst [odb::dbInst_create $block $branch_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend tree $inst $net
    return [list $inst $net]
}

# Connects a load {iterm x y} to the net of a driver at a place, through repeaters at the
# corners of its path and evenly along each leg that is longer than the reach.
proc connect_load {node net driver_x driver_y} {
    upvar 1 block block branch_master branch_master reach reach tree tree repeaters repeaters domain domain \
        keepouts keepouts core core
    lassign $node iterm x y
    set points [concat [list $driver_x $driver_y] [corners $driver_x $driver_y $x $y] [list $x $y]]
    set places {}
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
        if {$x1 != $driver_x || $y1 != $driver_y} { lappend places [list $x1 $y1] }
        set count [expr {(abs($x2 - $x1) + abs($y2 - $y1) + $reach - 1) / $reach - 1}]
        for {set step 1} {$step <= $count} {incr step} {
            lappend places [list [expr {$x1 + ($x2 - $x1) * $step / ($count + 1)}] \
                [expr {$y1 + ($y2 - $y1) * $step / ($count + 1)}]]
        }
    }
    foreach place [lreverse $places] {
        lassign [repeater {*}$place] inst output
        $iterm connect $output
        set iterm [$inst findITerm A]
    }
    $iterm connect $net
}

foreach domain {rx h} {
    # ROOT NET
    # The synchronizer's last stage leads, possibly through buffers, to the multiplexer's A0.
    set stages [get_cells -quiet "u_rst.u_${domain}_rst_sync.u_sync.sync_stage2_q*"]
    if {[llength $stages] != 1} {
        utl::error FLW 990 "expected one last synchronizer stage for the $domain reset, found [llength $stages]"
    }
    set stage [$block findInst [get_full_name $stages]]
    set nets [list [[$stage findITerm Q] getNet]]
    set multiplexer ""
    while {[llength $nets] && $multiplexer eq ""} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
                set multiplexer $inst
            } elseif {![$iterm isOutputSignal] && [tree_buffer $inst]} {
                lappend nets [[output_iterm $inst] getNet]
            }
        }
    }
    if {$multiplexer eq ""} {
        utl::error FLW 991 "no test-mode multiplexer after [$stage getName]"
    }
    set root [[$multiplexer findITerm X] getNet]

    # SINKS
    # Every load below the multiplexer through buffers is a sink, whatever its pin.
    set sinks {}
    set old_buffers {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            utl::error FLW 992 "reset net [$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_buffer $inst]} {
                lappend old_buffers $inst
                lappend nets [[output_iterm $inst] getNet]
                continue
            }
            set box [$inst getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }

    # OLD BUFFERS
    foreach node $sinks {
        [lindex $node 0] disconnect
    }
    foreach inst $old_buffers {
        set net [[output_iterm $inst] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # LEVELS
    # Above the leaves a buffer takes only 4 loads, so that its branches stay short. The trees
    # are kept out of repair, which otherwise cuts reset nets into chains of small buffers,
    # so no later repair or ECO round can mend a slow edge on them either. After routing the
    # worst edge on a tree is 0.13 ns at the slow corner.
    if {![llength $sinks]} {
        utl::error FLW 994 "reset net [$root getName] has no loads"
    }
    set level 0
    set nodes $sinks
    set size $fanout
    set diameter $leaf_diameter
    set master $leaf_master
    set tree {}
    set repeaters 0
    while {1} {
        incr level
        if {$level > 1 && [llength $nodes] <= $fanout} {
            set groups [list {} $nodes]
        } else {
            set regions [dict create open {}]
            foreach node $nodes {
                dict lappend regions [region {*}[lrange $node 1 2]] $node
            }
            set open [dict get $regions open]
            set groups {}
            dict for {key members} [dict remove $regions open] {
                if {$level > 1 && [llength $members] == 1} {
                    lassign [lindex $members 0] iterm x y
                    set mouth_x [dict get $mouths [lindex [split $key _] 0]]
                    lassign [repeater $mouth_x $y] inst net
                    connect_load [lindex $members 0] $net $mouth_x $y
                    lappend open [list [$inst findITerm A] $mouth_x $y]
                    continue
                }
                foreach group [cluster $members $size $diameter] {
                    lappend groups $keepouts $group
                }
            }
            if {[llength $open]} {
                foreach group [cluster $open $size $diameter] {
                    lappend groups [dict values $stacks] $group
                }
            }
        }
        set parents {}
        set index 0
        foreach {boxes group} $groups {
            set name "reset_tree_${domain}_${level}_$index"
            incr index
            if {[llength $groups] == 2} {
                lassign [$multiplexer getLocation] x y
            } else {
                lassign [clear_of $boxes {*}[centroid $group]] x y
            }
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_out"]
            [$inst findITerm X] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend tree $inst $net
            foreach node $group {
                connect_load $node $net $x $y
            }
            lappend parents [list [$inst findITerm A] $x $y]
        }
        set nodes $parents
        if {[llength $nodes] == 1} break
        set size $branch_fanout
        set diameter Inf
        set master $branch_master
    }
    lassign [$multiplexer getLocation] x y
    connect_load [lindex $nodes 0] $root $x $y
    foreach object $tree {
        $object setDoNotTouch 1
    }
    $root setDoNotTouch 1

    set area 0
    foreach {inst net} $tree {
        incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    utl::info FLW 993 [format "reset tree %s: %d sinks, %d levels and %d repeaters, %d buffers of %.0f um2 in place of %d" \
        [$root getName] [llength $sinks] $level $repeaters [expr {[llength $tree] / 2}] \
        [expr {double($area) / $dbu / $dbu}] [llength $old_buffers]]
}
