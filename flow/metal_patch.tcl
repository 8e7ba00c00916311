read_db $::env(UBR_METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(UBR_METAL_DELTA)

# BASE REGISTERS
# Flops keep the RTL's register names up to the mapping suffix.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
    dict lappend registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
}
proc register {name} {
    upvar registers registers
    if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        utl::error FLW 970 "register $name is not one flop of the base"
    }
    return [lindex [dict get $registers $name] 0]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DELTA PORTS ON BASE NETS
# Inputs come first, so that a register's D net is read before an output takes its pin.
set net_of [dict create]
set places [dict create]
set touched [dict create]
set extended [dict create]
foreach direction {input output} {
    foreach port $delta_ports {
        lassign $port bit port_direction kind object
        if {$port_direction ne $direction} continue
        switch $kind {
            q - d {
                set inst [register $object]
                set net [[$inst findITerm [string toupper $kind]] getNet]
                if {$net eq "NULL"} {
                    utl::error FLW 971 "$object has no net on its [string toupper $kind] pin"
                }
                set driver [$net getFirstOutput]
                dict set places $bit [place_of [expr {$driver eq "NULL" ? $inst : [$driver getInst]}]]
            }
            port {
                set bterm [$block findBTerm $object]
                if {$bterm eq "NULL"} {
                    utl::error FLW 972 "no port $object"
                }
                set net [$bterm getNet]
                set loads [lmap iterm [$net getITerms] {
                    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
                    set iterm
                }]
                if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set buffer [[lindex $loads 0] getInst]
                    set net [[$buffer findITerm X] getNet]
                    dict set places $bit [place_of $buffer]
                } else {
                    lassign [$bterm getFirstPinLocation] found x y
                    dict set places $bit [list $x $y]
                }
            }
            drive {
                set inst [register $object]
                set pin [$inst findITerm D]
                set old [$pin getNet]
                dict set touched [$old getName] $old
                set net [odb::dbNet_create $block "metal_[regsub -all {[^A-Za-z0-9_]} $object _]_d"]
                $pin disconnect
                $pin connect $net
                dict set places $bit [place_of $inst]
            }
        }
        dict set net_of $bit $net
        if {$kind in {q port}} {
            dict set extended [$net getName] $net
        } else {
            dict set touched [$net getName] $net
        }
    }
}

# FREE SPARES
# A spare is free while every signal input is on a tie net and its output is open.
set free [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
    if {[regexp {_tie(lo|hi)_[0-9]+$} [$inst getName]]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { set open 0 }
        } elseif {$net eq "NULL" || ![regexp {^spare_.*_(low|high)_[0-9]+$} [$net getName]]} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free [[$inst getMaster] getName] [list $inst {*}[place_of $inst]]
    }
}

# WIRES ON THE SPARES' PINS
# The base is routed over open spare pins. A spare with a pin under the Metal1 to Metal2 wires
# of a net that reaches above the patch's layers cannot be used, because that net must keep
# every wire. Other nets on a spare's pins are routed again if the spare is used.
set patch_layers $::env(UBR_METAL_PATCH_LAYERS)
set low_layers {Metal1 Metal2}
set reach [expr {round(0.3 * $dbu)}]
set bin [expr {round(20 * $dbu)}]
set pins_in [dict create]
dict for {master candidates} $free {
    foreach candidate $candidates {
        set inst [lindex $candidate 0]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set box [$iterm getBBox]
            set pin [list [$inst getName] [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            for {set bin_x [expr {[lindex $pin 1] / $bin}]} {$bin_x <= [lindex $pin 3] / $bin} {incr bin_x} {
                for {set bin_y [expr {[lindex $pin 2] / $bin}]} {$bin_y <= [lindex $pin 4] / $bin} {incr bin_y} {
                    dict lappend pins_in "$bin_x,$bin_y" $pin
                }
            }
        }
    }
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set blocked [dict create]
set covering [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set high 0
    set on_pins [dict create]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
            set layer [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
        } else {
            set layer [[odb::dbShape_getTechLayer $shape] getName]
            set top $layer
        }
        if {$top ni $patch_layers} { set high 1 }
        if {$layer ni $low_layers} continue
        set piece [odb::dbShape_getBox $shape]
        for {set bin_x [expr {[$piece xMin] / $bin}]} {$bin_x <= [$piece xMax] / $bin} {incr bin_x} {
            for {set bin_y [expr {[$piece yMin] / $bin}]} {$bin_y <= [$piece yMax] / $bin} {incr bin_y} {
                if {![dict exists $pins_in "$bin_x,$bin_y"]} continue
                foreach pin [dict get $pins_in "$bin_x,$bin_y"] {
                    lassign $pin spare x1 y1 x2 y2
                    if {[$piece xMin] < $x2 && [$piece xMax] > $x1 && [$piece yMin] < $y2 && [$piece yMax] > $y1} {
                        dict set on_pins $spare 1
                    }
                }
            }
        }
    }
    foreach spare [dict keys $on_pins] {
        if {$high} {
            dict set blocked $spare 1
        } else {
            dict lappend covering $spare $net
        }
    }
}
dict for {master candidates} $free {
    dict set free $master [lmap candidate $candidates {
        if {[dict exists $blocked [[lindex $candidate 0] getName]]} continue
        set candidate
    }]
}
puts "METAL spares under wires that reach above the patch's layers, left out: [dict size $blocked]"

# TARGETS
# Each delta cell starts at the mean of the base objects that the delta joins, then moves,
# fifty times over, to the mean of the centres of its nets, a net's centre being the mean of
# its cells and of the base object that it joins. The decode then gathers near the registers
# that feed it and the last gates near the registers that they drive.
set cells_of_net [dict create]
set nets_of_cell [dict create]
foreach cell $delta_cells {
    lassign $cell name master pins
    foreach {pin net} $pins {
        dict lappend cells_of_net $net $name
        dict lappend nets_of_cell $name $net
    }
}
set sum_x 0.0
set sum_y 0.0
dict for {bit point} $places {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set target [dict create]
foreach cell $delta_cells {
    dict set target [lindex $cell 0] [list [expr {$sum_x / [dict size $places]}] [expr {$sum_y / [dict size $places]}]]
}
for {set round 0} {$round < 50} {incr round} {
    set centre [dict create]
    dict for {net cells} $cells_of_net {
        set points [lmap cell $cells {dict get $target $cell}]
        if {[dict exists $places $net]} {
            lappend points [dict get $places $net]
        }
        dict set centre $net [list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
    dict for {cell nets} $nets_of_cell {
        set points [lmap net $nets {dict get $centre $net}]
        dict set target $cell [list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
}

# MAPPING
# The cells beside the changed registers go first, because they are tied at both ends to
# base objects and have the least room to move; the rest follow in the delta's order. Each
# takes the free spare of its master with the least wire to what it joins: the base objects
# and mapped cells of its nets, and its target once for each connection to a cell that is
# not mapped yet.
set outputs {Y X}
set ends [dict create]
foreach port $delta_ports {
    lassign $port bit direction kind object
    if {$kind in {d drive}} { dict set ends $bit 1 }
}
set first {}
set rest {}
foreach cell $delta_cells {
    set near_end 0
    foreach {pin net} [lindex $cell 2] {
        if {[dict exists $ends $net]} { set near_end 1 }
    }
    if {$near_end} { lappend first $cell } else { lappend rest $cell }
}
set mapped [dict create]
foreach cell [concat $first $rest] {
    lassign $cell name master pins
    set points {}
    set unknown 0
    foreach {pin net} $pins {
        if {[dict exists $places $net]} {
            lappend points [dict get $places $net]
        } else {
            incr unknown
        }
        if {$pin in $outputs} {
            incr unknown [expr {[llength [dict get $cells_of_net $net]] - 1}]
        }
    }
    lassign [dict get $target $name] x y
    set loads_left $unknown
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        utl::error FLW 973 "no free spare $master is left for delta cell $name"
    }
    set best -1
    set cost 0
    set index 0
    foreach candidate [dict get $free $master] {
        lassign $candidate inst spare_x spare_y
        set here [expr {$loads_left * (abs($spare_x - $x) + abs($spare_y - $y))}]
        foreach point $points {
            set here [expr {$here + abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
        }
        if {$best < 0 || $here < $cost} {
            set best $index
            set cost $here
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        }
        incr index
    }
    set spare [lindex [dict get $free $master] $best 0]
    dict set free $master [lreplace [dict get $free $master] $best $best]

    # REWIRE THE SPARE
    $spare setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$spare findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        if {![dict exists $net_of $net]} {
            dict set net_of $net [odb::dbNet_create $block "metal_[string trim $net _]"]
        }
        set base_net [dict get $net_of $net]
        $iterm connect $base_net
        if {![dict exists $extended [$base_net getName]]} {
            dict set touched [$base_net getName] $base_net
        }
        if {$pin in $outputs} {
            dict set places $net [place_of $spare]
        }
    }
    dict set mapped $name [list [$spare getName] [expr {$distance / double($dbu)}]]
    puts [format "METAL map %-8s %-16s onto %-22s %7.1f um from its target" $name $master [$spare getName] [expr {$distance / double($dbu)}]]
}

# BUFFERS ON LONG NETS
# A net longer than UBR_METAL_BUFFER_REACH gets the free spare buffer nearest its driver,
# where that buffer lies within half of the net's span of the driver. The base nets that
# gain loads go first, because nothing else can ease their drivers. Where every buffer in
# reach is taken, two free spare inverters of one group stand in for one: the hclk command
# registers had four spare buffers within 200 um for six base nets that needed one.
set reach_limit [expr {round($::env(UBR_METAL_BUFFER_REACH) * $dbu)}]
set buffers 0

# The nearest free spare of a master to a point, as {index distance}, or {-1 0}; the spare at
# index `skip` does not count.
proc nearest_free {master x y {skip -1}} {
    upvar free free
    set best -1
    set distance 0
    set index 0
    if {![dict exists $free $master]} { return {-1 0} }
    foreach candidate [dict get $free $master] {
        lassign $candidate inst spare_x spare_y
        if {$index == $skip} {
            incr index
            continue
        }
        set here [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best < 0 || $here < $distance} {
            set best $index
            set distance $here
        }
        incr index
    }
    return [list $best $distance]
}
# Takes a free spare off the list, frees its input from its tie net and returns it.
proc take_spare {master index} {
    upvar free free touched touched
    set spare [lindex [dict get $free $master] $index 0]
    dict set free $master [lreplace [dict get $free $master] $index $index]
    $spare setDoNotTouch 0
    set input [$spare findITerm A]
    set tie [$input getNet]
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    $input disconnect
    return $spare
}
# A repeater from net `from` to net `to` near a point and within `limit` of it: a free spare
# buffer, else two free spare inverters of one group (the second the nearest free inverter to
# the first, within 20 um). Returns a text for the log, or "" when none is in reach.
proc add_repeater {from to x y limit} {
    upvar free free touched touched mapped mapped buffers buffers block block dbu dbu
    lassign [nearest_free sg13g2_buf_4 $x $y] index distance
    if {$index >= 0 && $distance <= $limit} {
        set buffer [take_spare sg13g2_buf_4 $index]
        [$buffer findITerm A] connect $from
        [$buffer findITerm X] connect $to
        dict set mapped "buffer_$buffers" [list [$buffer getName] [expr {$distance / double($dbu)}]]
        incr buffers
        return [$buffer getName]
    }
    lassign [nearest_free sg13g2_inv_2 $x $y] index distance
    if {$index < 0 || $distance > $limit} { return "" }
    set first [lindex [dict get $free sg13g2_inv_2] $index]
    lassign [nearest_free sg13g2_inv_2 [lindex $first 1] [lindex $first 2] $index] other gap
    if {$other < 0 || $gap > 20 * $dbu} { return "" }
    set second [lindex [dict get $free sg13g2_inv_2] $other 0]
    set first [take_spare sg13g2_inv_2 $index]
    set second [take_spare sg13g2_inv_2 [lsearch -index 0 [dict get $free sg13g2_inv_2] $second]]
    set middle [odb::dbNet_create $block "metal_buffer_${buffers}_inverted"]
    dict set touched [$middle getName] $middle
    [$first findITerm A] connect $from
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $to
    dict set mapped "buffer_${buffers}_first" [list [$first getName] [expr {$distance / double($dbu)}]]
    dict set mapped "buffer_${buffers}_second" [list [$second getName] [expr {$distance / double($dbu)}]]
    incr buffers
    return "[$first getName] and [$second getName]"
}

# The drive strength of a net's driver from its master's name (sg13g2_..._N), 1 for a port.
proc drive_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> drive]} {
        return 1
    }
    return $drive
}

# A base net that gains loads far from its driver reaches them through the free spare
# repeater nearest its driver, if that repeater cuts the branch by a third or more, so that
# the base net itself only gains a short branch. The nets go in order of their new reach over
# their driver's strength, so that the weakest drivers with the longest branches take the
# repeaters: a drive-1 register was left without one at 0.853 ns while drive-2 registers
# around it took the repeaters in reach.
set queue {}
foreach name [dict keys $extended] {
    set net [dict get $extended $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found x y
    } else {
        lassign [place_of [$driver getInst]] x y
    }
    set loads [lmap iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} continue
        set iterm
    }]
    set reach 0
    foreach iterm $loads {
        lassign [place_of [$iterm getInst]] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach <= $reach_limit} continue
    lappend queue [list [expr {double($reach) / [drive_of $net]}] $name $net $x $y $loads $reach]
}
foreach entry [lsort -real -decreasing -index 0 $queue] {
    lassign $entry severity name net x y loads reach
    set driven [odb::dbNet_create $block "metal_buffer_$buffers"]
    set through [add_repeater $net $driven $x $y [expr {$reach * 2 / 3}]]
    if {$through eq ""} {
        odb::dbNet_destroy $driven
        puts [format "METAL no spare buffer near the driver of %s (new loads %.0f um away)" $name [expr {$reach / double($dbu)}]]
        continue
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    dict set touched [$driven getName] $driven
    puts [format "METAL buffer %-30s new loads %6.0f um away, through %s" $name [expr {$reach / double($dbu)}] $through]
}

# A spare gate, or a base cell of drive 1 or 2 whose net now runs to a spare, drives its
# long net through the repeater, in the same order of span over drive.
set queue {}
foreach bit [dict keys $net_of] {
    set net [dict get $net_of $bit]
    if {[dict exists $extended [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_[12]$} [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [place_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $reach_limit} continue
    lappend queue [list [expr {double($span) / [drive_of $net]}] $net $driver $span]
}
foreach entry [lsort -real -decreasing -index 0 $queue] {
    lassign $entry severity net driver span
    lassign [place_of [$driver getInst]] x y
    set driven [odb::dbNet_create $block "metal_buffer_$buffers"]
    set through [add_repeater $driven $net $x $y [expr {$span / 2}]]
    if {$through eq ""} {
        odb::dbNet_destroy $driven
        puts [format "METAL no spare buffer near the driver of %s (%.0f um long)" [$net getName] [expr {$span / double($dbu)}]]
        continue
    }
    $driver disconnect
    $driver connect $driven
    dict set touched [$driven getName] $driven
    dict set touched [$net getName] $net
    puts [format "METAL buffer %-30s %6.0f um long through %s" [$net getName] [expr {$span / double($dbu)}] $through]
}


# GROUP TIE NETS
# A group's tie nets run among its cells, and may cross a used spare's pins, so every tie net
# of a group that lends a spare is routed again with the patch.
dict for {name entry} $mapped {
    set group [regsub {_[a-z0-9]+_[0-9]+$} [lindex $entry 0] {}]
    foreach level {low high} {
        for {set index 0} {[set net [$block findNet "${group}_${level}_$index"]] ne "NULL"} {incr index} {
            $net setDoNotTouch 0
            dict set touched [$net getName] $net
        }
    }
}

# NEIGHBOURS ON THE USED SPARES' PINS
# Nets found above whose low wires lie on a used spare's pins are routed again with it.
set neighbours [dict create]
dict for {name entry} $mapped {
    set spare [lindex $entry 0]
    if {![dict exists $covering $spare]} continue
    foreach net [dict get $covering $spare] {
        if {[dict exists $touched [$net getName]]} continue
        dict unset extended [$net getName]
        dict set touched [$net getName] $net
        dict set neighbours [$net getName] 1
    }
}
puts "METAL neighbours on used spares' pins routed again: [dict size $neighbours]"

# TOUCHED NETS
# Each net whose pins changed loses its wires; every other net keeps them.
set names {}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend names $name
}
set file [open $::env(UBR_METAL_TOUCHED) w]
puts $file [join [lsort $names] \n]
close $file
set file [open $::env(UBR_METAL_EXTENDED) w]
puts $file [join [lsort [dict keys $extended]] \n]
close $file
puts "METAL delta cells [dict size $mapped], spares rewired [dict size $mapped], nets routed again [llength $names], nets extended [dict size $extended]"

write_def $::env(UBR_METAL_OUT_DEF)
