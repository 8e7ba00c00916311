set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(UBR_SRAM_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(UBR_METAL_IN_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [split $::env(UBR_METAL_LAYERS) -] bottom_layer top_layer
set routing_layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    lappend routing_layers [[$tech findRoutingLayer $level] getName]
}

proc read_names {path} {
    set names [dict create]
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} { dict set names $name 1 }
    }
    close $file
    return $names
}
set touched [read_names $::env(UBR_METAL_TOUCHED)]
set extended [read_names $::env(UBR_METAL_EXTENDED)]

# TAPS ON EXTENDED NETS
# A base net that only gains loads keeps every wire it has. Its new loads move to a tap net,
# whose other end is a pin drawn on the base net's own wire nearest to them, so the router
# adds a branch and the branch is later written into the base net.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set tap_length [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set tapped [dict create]
set taps {}
set index 0
set driver_taps [dict create]
set file [open $::env(UBR_METAL_DRIVER_TAPS)]
foreach line [split [read $file] \n] {
    if {[llength $line] >= 7} {
        dict set driver_taps [lindex $line 0] [lrange $line 1 6]
    }
}
close $file
set at_drivers 0
dict for {name flag} $extended {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} continue
        set iterm
    }]
    if {[llength $loads] == 0 || [$net getWire] eq "NULL"} {
        utl::error FLW 980 "extended net $name has no new load or no wire"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    # A long straight piece takes the branch anywhere along it, and the nearest one is taken.
    # A short one beside a via or a pin can leave the branch a notch against the rest of the
    # net, so where the net has no long piece on these layers its longest piece is taken. A
    # patch is never taken, because a branch that starts inside one is not joined to the
    # net's wire graph.
    # A net whose driver's stack was cut out (scripts/metal_cut.py) takes its branch at the
    # driver: the Metal4 piece that stood on the stack is the tap, and the driver's pin joins
    # the tap net, so that the router draws the stack again with the branch.
    set at_driver [dict exists $driver_taps $name]
    if {$at_driver} {
        lassign [dict get $driver_taps $name] piece_layer cx1 cy1 cx2 cy2 driver_name
    }
    set best [dict create long "" short ""]
    set distance [dict create long 0 short 0]
    odb::dbWireShapeItr_begin $shapes [$net getWire]
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape] || [odb::dbWireShapeItr_isPatch $shapes]} continue
        set layer [odb::dbShape_getTechLayer $shape]
        if {[$layer getName] ni $routing_layers} continue
        set box [odb::dbShape_getBox $shape]
        if {$at_driver} {
            # The piece whose box holds the centre line given.
            if {[$layer getName] eq $piece_layer && [$box xMin] <= $cx1 && [$box yMin] <= $cy1 &&
                [$box xMax] >= $cx2 && [$box yMax] >= $cy2 && [dict get $best long] eq ""} {
                dict set best long [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            continue
        }
        set length [expr {max([$box dx], [$box dy])}]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$length >= $tap_length} {
            if {[dict get $best long] eq "" || $dx + $dy < [dict get $distance long]} {
                dict set best long [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict set distance long [expr {$dx + $dy}]
            }
        } elseif {[dict get $best short] eq "" || $length > [dict get $distance short]} {
            dict set best short [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict set distance short $length
        }
    }
    set best [expr {[dict get $best long] ne "" ? [dict get $best long] : [dict get $best short]}]
    if {$best eq ""} {
        utl::error FLW 981 "extended net $name has no wire on $::env(UBR_METAL_LAYERS)"
    }
    set tap_name "metal_tap_$index"
    set tap [odb::dbNet_create $block $tap_name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tap
    }
    if {$at_driver} {
        set driver [[$block findInst $driver_name] getFirstOutput]
        if {$driver eq "NULL" || [$driver getNet] ne $net} {
            utl::error FLW 982 "extended net $name is not driven by $driver_name"
        }
        $driver disconnect
        $driver connect $tap
        incr at_drivers
    }
    set bterm [odb::dbBTerm_create $tap $tap_name]
    $bterm setIoType INPUT
    set pin [odb::dbBPin_create $bterm]
    lassign $best layer x1 y1 x2 y2
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    dict set tapped $name $best
    lappend taps $tap_name $name
    incr index
}

# HELD WIRES
# Every net that the patch did not touch becomes a special net whose shapes are exactly its
# routed wires, so that the router treats them as fixed and moves none of them. An extended
# net's tapped piece of wire is the tap's pin instead.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set skip ""
    if {[dict exists $tapped [$net getName]]} {
        set skip [dict get $tapped [$net getName]]
    }
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            odb::dbSBox_create $special $via {*}[odb::dbShape_getViaXY $shape] NONE
        } else {
            set box [odb::dbShape_getBox $shape]
            set layer [odb::dbShape_getTechLayer $shape]
            if {$skip ne "" && $skip eq [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set skip ""
                continue
            }
            odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net $special
}
puts "METAL held nets [expr {[llength $held] / 2}], routed nets [dict size $touched], taps [dict size $extended] ($at_drivers at the driver)"
set file [open $::env(UBR_METAL_TAPS) w]
foreach {tap name} $taps {
    puts $file "$tap $name"
}
close $file

# ROUTE THE TOUCHED NETS
# Only the given layers take new wires, so that Metal5 and its vias stay as they are.
set_routing_layers -signal $::env(UBR_METAL_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# A metal revision can add no diode, so long new wires are broken by bridges to the layer
# above, within the patch's layers.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -jumper_only -ratio_margin 10
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    incr rounds
}
check_antennas

# Only the touched nets' wiring is taken from this layout, so the held shapes go before it is
# written (some are patches that the writer cannot express as special wires).
foreach {net special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
}
write_def $::env(UBR_METAL_OUT_DEF)
