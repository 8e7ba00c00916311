set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
# The pins are fixed from the floorplan, so the stage skips its own placement without them.
# A quick placement without timing gives the flops the places that the chains follow.
log_cmd global_placement -density [place_density_with_lb_addon]

# SPARE CELLS
# Placed now, so that their flops join the chains and the timing placement works round them.
source $::env(UBR_SPARES_TCL)

# FLOPS BY CLOCK
# Clock gates pass their clock on, so gated registers belong to the clock at their root.
source $::env(UBR_SCAN_CHAINS)
set domain [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain $inst]} {
            utl::error FLW 950 "[$inst getName] is clocked by both [dict get $domain $inst] and $clock"
        }
        dict set domain $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain $inst]} {
        utl::error FLW 951 "scan flop [$inst getName] has no clock of the chains"
    }
}

# SYNCHRONIZER FIRST STAGES
# No chain may end on a synchronizer's first stage. It is known by the register name that the
# synchronizer keeps, and also by its structure: a flop that loads from a flop of the other
# clock, or from a constant as the reset synchronizers do.
proc driver_through_buffers {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set first_stage [dict create]
dict for {inst clock} $domain {
    if {[string match $::env(UBR_SYNC_FIRST_STAGE) [$inst getName]]} {
        dict set first_stage $inst 1
        continue
    }
    set source [driver_through_buffers [$inst findITerm D]]
    if {$source eq ""} continue
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $source_master]
        || ([dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
        dict set first_stage $inst 1
    }
}
utl::info FLW 952 "scan: [dict size $first_stage] synchronizer first stages kept off the chain ends"

# FLOPS WITHOUT RESET
# A chain ends on a flop that the reset clears, so that scan_out is known after reset in the
# functional mode; flops whose reset pin is tied off are kept off the ends too.
set unreset [dict create]
dict for {inst clock} $domain {
    set source [driver_through_buffers [$inst findITerm RESET_B]]
    if {$source ne "" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
        dict set unreset $inst 1
    }
}
utl::info FLW 955 "scan: [dict size $unreset] flops without reset kept off the chain ends"

# ORDER BY PLACE
# Flops are walked in bands of rows, left to right and back, so each chain covers one region.
set band [expr {round(40.0 * $dbu)}]
proc place_key {inst} {
    upvar band band
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# STITCH
proc net_of {iterm name} {
    upvar block block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}
set chains_of [dict create]
set index 0
foreach clock $scan_chain_clocks {
    dict lappend chains_of $clock $index
    incr index
}
dict for {clock chains} $chains_of {
    set flops [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer \
        [lmap inst [dict keys [dict filter $domain value $clock]] {list {*}[place_key $inst] $inst}]]] {lindex $entry 2}]
    set count [llength $flops]

    # segments of the walk, one for each chain
    set segments {}
    set start 0
    set number 0
    foreach chain $chains {
        set end [expr {($count * ($number + 1)) / [llength $chains]}]
        lappend segments [lrange $flops $start [expr {$end - 1}]]
        set start $end
        incr number
    }

    # keep first stages and flops without reset off the ends: the nearest flop that may end
    # a chain takes the end's place, from this segment first, then from the others
    set ends {}
    for {set index 0} {$index < [llength $segments]} {incr index} {
        set members [lindex $segments $index]
        set last [lindex $members end]
        if {![dict exists $first_stage $last] && ![dict exists $unreset $last]} {
            lappend ends $last
            continue
        }
        set found ""
        set order [list $index]
        for {set step 1} {$step < [llength $segments]} {incr step} {
            foreach other [list [expr {$index + $step}] [expr {$index - $step}]] {
                if {$other >= 0 && $other < [llength $segments]} { lappend order $other }
            }
        }
        foreach other $order {
            set pool [lindex $segments $other]
            for {set spare [expr {[llength $pool] - ($other == $index ? 2 : 1)}]} {$spare >= 0} {incr spare -1} {
                set candidate [lindex $pool $spare]
                if {[dict exists $first_stage $candidate] || [dict exists $unreset $candidate] || $candidate in $ends} continue
                set found [list $other $spare $candidate]
                break
            }
            if {$found ne ""} break
        }
        if {$found eq ""} {
            utl::error FLW 954 "no flop of [dict get $domain $last] can end a chain"
        }
        lassign $found other spare candidate
        if {$other == $index} {
            set members [lreplace $members $spare $spare]
            lappend members $candidate
        } else {
            lset segments $other [lreplace [lindex $segments $other] $spare $spare $last]
            lset members end $candidate
        }
        lset segments $index $members
        lappend ends $candidate
    }

    foreach chain $chains members $segments {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q] "[$inst getName]_scan"]
        }

        # scan_out leaves its tie cell for the last flop
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
                set tie [[lindex [$tied getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }
        $scan_out connect $previous
        utl::info FLW 953 "scan: chain $chain on $clock, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}
