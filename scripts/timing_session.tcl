set started [clock milliseconds]
set out [open $::env(UBR_SESSION_TSV) w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc elapsed {step} { emit time $step [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] }
emit session $::env(UBR_MODE) $::env(UBR_CORNER) [join [lmap file $::env(UBR_SDC) {file tail $file}] ,]
emit reports {*}$::env(UBR_REPORTS)

# LOAD ONE CORNER
foreach liberty $::env(UBR_LIBERTY) { read_liberty $liberty }
set_cmd_units -time ns -capacitance fF
read_db $::env(UBR_ODB)
read_spef $::env(UBR_SPEF)

# The SDC asks for the mean clock arrival of the routed tree for its port budgets, so the
# tree counts as built.
set ::clock_tree_built 1
foreach sdc $::env(UBR_SDC) { source $sdc }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The parasitics are read again because the arrival queries of the port budgets fixed each
# net's reduced model before set_load reached the output ports.
read_spef $::env(UBR_SPEF)
elapsed load

# FLOORPLAN REGIONS
# The stacks and channels are taken from the placed macros: the west and east stacks split
# at the core's middle, and each stack's first and second pair face across a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(UBR_HALO) * $dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
set stacks [dict create west {} east {}]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set side [expr {[$box xMin] + [$box xMax] < 2 * $middle ? "west" : "east"}]
    dict lappend stacks $side [list [$box yMin] $inst]
}
set channels {}
set stack_top [$core yMin]
foreach side {west east} letter {W E} {
    set stack [lmap entry [lsort -integer -index 0 [dict get $stacks $side]] {lindex $entry 1}]
    if {[llength $stack] != 5} { error "the $side stack holds [llength $stack] macros, not 5" }
    set x1 [expr {max([$core xMin], [tcl::mathfunc::min {*}[lmap inst $stack {[$inst getBBox] xMin}]] - $halo)}]
    set x2 [expr {min([$core xMax], [tcl::mathfunc::max {*}[lmap inst $stack {[$inst getBBox] xMax}]] + $halo)}]
    dict set reach $side [list $x1 $x2]
    foreach pair {0 1} {
        set lower [lindex $stack [expr {2 * $pair}]]
        set upper [lindex $stack [expr {2 * $pair + 1}]]
        lappend channels "channel $letter$pair" $x1 [[$lower getBBox] yMax] $x2 [[$upper getBBox] yMin]
    }
    set stack_top [expr {max($stack_top, [[[lindex $stack end] getBBox] yMax])}]
}
lassign [dict get $reach west] - canyon_west
lassign [dict get $reach east] canyon_east -
proc um {value} { expr {$value / double($::dbu)} }
foreach {name x1 y1 x2 y2} $channels { emit region $name [um $x1] [um $y1] [um $x2] [um $y2] }
emit region canyon [um $canyon_west] [um [$core yMin]] [um $canyon_east] [um $stack_top]
emit region "north band" [um [$core xMin]] [um $stack_top] [um [$core xMax]] [um [$core yMax]]

proc region {x y} {
    if {$y >= $::stack_top} { return "north band" }
    foreach {name x1 y1 x2 y2} $::channels {
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
    if {$x >= $::canyon_west && $x < $::canyon_east} { return canyon }
    return "stack edge"
}

# A macro pin counts where its wire leaves the macro: one micron outside the nearest edge.
proc pin_region {pin} {
    if {[$pin is_top_level_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
        return [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set edge [$inst getBBox]
        set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] \
            [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
        switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set x [expr {[$edge xMin] - $::dbu}] }
            1 { set x [expr {[$edge xMax] + $::dbu}] }
            2 { set y [expr {[$edge yMin] - $::dbu}] }
            3 { set y [expr {[$edge yMax] + $::dbu}] }
        }
    }
    return [region $x $y]
}

proc on_macro {pin} {
    expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

# SCAN PINS
# Pins whose next state is the scan data or the scan enable, by the Liberty of each cell.
set scan_pins {}
foreach liberty $::env(UBR_LIBERTY) {
    set file [open $liberty]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
        if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} continue
        if {[regexp {nextstate_type\s*:\s*"?(scan_in|scan_enable)"?} $line] ||
            [regexp {clock_gate_test_pin\s*:\s*"?true"?} $line]} {
            dict set scan_pins $cell/$pin 1
        }
    }
    close $file
}
if {![dict size $scan_pins]} { error "no scan pins found in the Liberty files" }
emit scan_pins {*}[lsort [dict keys $scan_pins]]

proc is_scan_pin {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    set mterm [[sta::sta_to_db_pin $pin] getMTerm]
    dict exists $::scan_pins [[$mterm getMaster] getName]/[$mterm getName]
}

# HOLD ENDPOINTS
if {"hold" in $::env(UBR_REPORTS)} {
    set threshold $::env(UBR_HOLD_THRESHOLD)
    set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
        -slack_max $threshold]
    foreach end $ends {
        set pin [$end pin]
        set start [get_property $end startpoint]
        if {[on_macro $pin]} {
            set kind "SRAM input"
        } elseif {[on_macro $start]} {
            set kind "SRAM output to register"
        } elseif {[is_scan_pin $pin]} {
            set kind "scan path"
        } elseif {[$pin is_top_level_port] || [$start is_top_level_port]} {
            set kind "port"
        } else {
            set kind "register to register"
        }
        emit hold [$end check_role] [ns [$end slack]] $kind [pin_region $pin] [get_full_name $pin] \
            [get_full_name $start]
    }
    emit hold_worst [ns [sta::worst_slack_cmd min]] [llength $ends]
    elapsed hold
}

# NET TRANSITIONS
# Each net's worst transition over its pins, with the family and region of its driver.
proc family {pin} {
    if {[$pin is_top_level_port]} { return "input port" }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set name [$master getName]
    if {[$master isBlock]} { return "SRAM output" }
    if {[regexp {^sg13g2_dlygate} $name]} { return "dly" }
    if {[regexp {^sg13g2_(buf|inv)_} $name] && [sta::is_clock $pin]} { return "clock buffer" }
    if {[regexp {^sg13g2_buf_} $name]} { return "buf" }
    if {[regexp {^sg13g2_inv_} $name]} { return "inv" }
    if {[regexp {^sg13g2_s?lgcp_} $name]} { return "clock gate" }
    if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} { return "flop" }
    return "logic gate"
}
if {"transitions" in $::env(UBR_REPORTS)} {
    set low $::env(UBR_TRANSITION_LOW)
    set high $::env(UBR_TRANSITION_HIGH)
    set listing [expr {"transition_list" in $::env(UBR_REPORTS)}]
    set worst [dict create all {0 - -} core {0 - -}]
    set counted 0
    foreach net [get_nets *] {
        if {[$net is_power] || [$net is_ground]} continue
        set slew 0.0
        set driver ""
        set port 0
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_top_level_port]} { set port 1 }
            if {[$pin is_driver]} { set driver $pin }
            foreach vertex [$pin vertices] {
                set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
            }
        }
        $pins finish
        if {$driver eq ""} continue
        incr counted
        set slew [expr {$slew * 1e9}]
        foreach scope [expr {$port ? "all" : "all core"}] {
            if {$slew > [lindex [dict get $worst $scope] 0]} {
                dict set worst $scope [list $slew [get_full_name $net] [get_full_name $driver]]
            }
        }
        if {$listing && $slew >= $low && $slew <= $high} {
            emit net [format %.6f $slew] [family $driver] [pin_region $driver] [get_full_name $net] \
                [get_full_name $driver]
        }
    }
    dict for {scope entry} $worst {
        lassign $entry slew net driver
        emit net_worst $scope [format %.6f $slew] $net $driver
    }
    emit nets_checked $counted
    elapsed transitions
}

# CLOCK ARRIVALS
# The arrival at a clock pin is taken midway between its early and late arrival, which
# leaves out the on-chip variation derates.
if {"clocks" in $::env(UBR_REPORTS)} {
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set name [get_name $clock]
        foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
            set kind [expr {[on_macro $pin] ? "sram" : "register"}]
            set slew 0.0
            foreach vertex [$pin vertices] {
                set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
            }
            emit sink $name $kind [get_full_name $pin] [get_property $pin arrival_min_rise] \
                [get_property $pin arrival_max_rise] [format %.6f [expr {$slew * 1e9}]]
        }
    }

    # Registers that take each SRAM's read data, through repair buffers and inverters.
    foreach macro $macros {
        set nets {}
        foreach iterm [$macro getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        set readers {}
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    } elseif {[$inst findITerm CLK] ne "NULL" && [regexp {^sg13g2_(s?df)} $master]} {
                        dict set readers [string map {\\ {}} [$inst getName]]/CLK 1
                    }
                }
            }
            set nets $next
        }
        if {![dict size $readers]} { error "[$macro getName]: no register takes its read data" }
        foreach reader [dict keys $readers] { emit reader [$macro getName] $reader }
    }
    elapsed clocks
}

elapsed total
emit end
close $out
puts "timing session $::env(UBR_MODE) $::env(UBR_CORNER): [expr {([clock milliseconds] - $started) / 1000}] s"
