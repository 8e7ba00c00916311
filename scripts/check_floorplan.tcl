set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(UBR_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc um {value} { expr {$value / double($::dbu)} }
proc verdict {name ok detail} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc near {a b} { expr {abs($a - $b) < 0.01} }

# UTILIZATION
# Placed cells (logic, buffers, tree, hold and antenna cells; no fill or decap) over the core
# less the macros. Before the clock tree the placement must sit at the target less the growth
# that the outline allowed for the tree and repairs, within the tolerance.
set target $::env(UBR_UTILIZATION)
set growth $::env(UBR_TREE_AND_REPAIR_GROWTH)
set tolerance 0.03
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set routed [expr {[llength [$block getNets]] > 0 && [info exists ::env(UBR_ROUTED)] && $::env(UBR_ROUTED)}]
set expected [expr {$routed ? $target : $target / (1.0 + $growth)}]
verdict utilization [expr {abs($utilization - $expected) <= $tolerance}] \
    [format "%.1f%% of %.0f um2 (cells %.0f um2), expected %.1f%% +- %.0f points, %.1f%% projected after the tree and repairs" \
        [expr {100 * $utilization}] $free_area $cell_area [expr {100 * $expected}] [expr {100 * $tolerance}] \
        [expr {100 * $utilization * ($routed ? 1.0 : 1.0 + $growth)}]]

# MACROS
# Two stacks flush with the south edge and with the west and east edges. From the south: the
# pair's lower bank (MX) and upper bank (R0) facing each other across a channel, the next pair
# back to back with the first, and the buffer SRAM (MX) on top.
set banks {}
set buffers [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_512x64_* $master]} {
        lappend banks [list [regexp -all -inline {[0-9]+} [$inst getName]] $inst]
    } elseif {[string match RM_IHPSG13_1P_256x64_* $master]} {
        foreach name {lss bcoef} {
            if {[string match *$name* [$inst getName]]} { dict set buffers $name $inst }
        }
    }
}
verdict macro_count [expr {[llength $banks] == 8 && [dict size $buffers] == 2}] \
    "[llength $banks] node-table banks, buffers [dict keys $buffers]"
set banks [lmap entry [lsort -index 0 -dictionary $banks] {lindex $entry 1}]
set channel $::env(UBR_CHANNEL)
set back_to_back $::env(UBR_BACK_TO_BACK)
set halo $::env(UBR_HALO)
set stacks [list west [concat [lrange $banks 0 3] [dict get $buffers lss]] \
                 east [concat [lrange $banks 4 7] [dict get $buffers bcoef]]]
foreach {side stack} $stacks {
    set y [um [$core yMin]]
    set problems {}
    foreach inst $stack orient {MX R0 MX R0 MX} gap [list $channel $back_to_back $channel $back_to_back 0] {
        set box [$inst getBBox]
        set x_ok [expr {$side eq "west" ? [near [um [$box xMin]] [um [$core xMin]]] : [near [um [$box xMax]] [um [$core xMax]]]}]
        if {!$x_ok} { lappend problems "[$inst getName] off the $side edge" }
        if {![near [um [$box yMin]] $y]} { lappend problems [format "%s at y %.2f, planned %.2f" [$inst getName] [um [$box yMin]] $y] }
        if {[$inst getOrient] ne $orient} { lappend problems "[$inst getName] is [$inst getOrient], planned $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is not fixed" }
        set y [expr {[um [$box yMax]] + $gap}]
    }
    verdict macros_$side [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
        [format "5 macros, stack top %.2f um, channels %.2f um, back to back %.2f um" [expr {$y}] $channel $back_to_back]}]
}

# Each bank pair shares one channel: the pair's two banks are the two sides of it.
set problems {}
foreach {lower upper} $banks {
    set low [lindex [regexp -all -inline {[0-9]+} [$lower getName]] 0]
    set high [lindex [regexp -all -inline {[0-9]+} [$upper getName]] 0]
    if {$low ne $high} { lappend problems "[$lower getName] and [$upper getName] face each other" }
}
verdict bank_pairs [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "each pair faces its own channel"}]

# Halos: no cell within the halo of a macro, and a hard blockage over each halo.
set macros [concat $banks [dict values $buffers]]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set area [$macro getBBox]
        if {[$box xMax] > [$area xMin] - $halo * $dbu && [$box xMin] < [$area xMax] + $halo * $dbu &&
            [$box yMax] > [$area yMin] - $halo * $dbu && [$box yMin] < [$area yMax] + $halo * $dbu} {
            incr intruders
            break
        }
    }
}
set hard 0
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && ($density == 0 || $density == 100)} { incr hard }
}
verdict halos [expr {$intruders == 0 && $hard >= [llength $macros]}] \
    "$intruders cells inside the $halo um halos, $hard hard blockages for [llength $macros] macros"

# Channels: the cells between two facing banks (halos aside) fill less of the channel than
# the cells fill of the core.
proc overlap {box x1 y1 x2 y2} {
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
set channels {}
foreach {lower upper} $banks {
    set low [$lower getBBox]
    set high [$upper getBBox]
    lappend channels [list [$low xMin] [expr {[$low yMax] + $halo * $dbu}] [$low xMax] [expr {[$high yMin] - $halo * $dbu}]]
}
set used [lrepeat [llength $channels] 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set box [$inst getBBox]
    set index 0
    foreach area $channels {
        lset used $index [expr {[lindex $used $index] + [overlap $box {*}$area]}]
        incr index
    }
}
set densities {}
set worst 0.0
foreach area $channels cells $used {
    lassign $area x1 y1 x2 y2
    set density [expr {$cells / (double($x2 - $x1) * ($y2 - $y1))}]
    set worst [expr {max($worst, $density)}]
    lappend densities [format %.0f%% [expr {100 * $density}]]
}
set shares {}
set least 1.0
foreach {lower upper} $banks area $channels {
    set prefix [string range [$lower getName] 0 [string last ".u_bank" [$lower getName]]]
    set flops 0
    set inside 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string first $prefix [$inst getName]] != 0} continue
        incr flops
        if {[overlap [$inst getBBox] {*}$area] > 0} { incr inside }
    }
    set share [expr {$flops ? double($inside) / $flops : 0.0}]
    set least [expr {min($least, $share)}]
    lappend shares [format %.0f%% [expr {100 * $share}]]
}
verdict channels [expr {$worst < $utilization && $least >= 0.5}] \
    "cell density [join $densities {, }] in the four channels, against [format %.1f%% [expr {100 * $utilization}]] in the core; [join $shares {, }] of each pair's registers in its channel"

# PINS
# Each port on its planned edge, in the planned order, none on the south edge; west and east
# pins in the band above the stacks.
set order [dict create]
set file [open $::env(UBR_PINORDER)]
foreach line [split [read $file] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {$line in {west east north south}} {
        set edge $line
        continue
    }
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { dict lappend order $edge "$bus\[$bit\]" }
    } else {
        dict lappend order $edge $line
    }
}
close $file
set stack_top 0
foreach macro $macros { set stack_top [expr {max($stack_top, [[$macro getBBox] yMax])}] }
set problems {}
set placed 0
dict for {edge names} $order {
    set previous -1
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { lappend problems "$name is no port"; continue }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set on [expr {$y <= [$die yMin] ? "south" : $y >= [$die yMax] ? "north" : $x <= [$die xMin] ? "west" : $x >= [$die xMax] ? "east" : "inside"}]
        if {[$box yMin] == [$die yMin]} { set on south }
        if {[$box yMax] == [$die yMax]} { set on north }
        if {[$box xMin] == [$die xMin]} { set on west }
        if {[$box xMax] == [$die xMax]} { set on east }
        if {$on ne $edge} { lappend problems "$name on the $on edge, planned $edge" }
        set along [expr {$edge eq "north" ? $x : $y}]
        if {$along <= $previous} { lappend problems "$name out of order on the $edge edge" }
        if {$edge in {west east} && [$box yMin] < $stack_top} { lappend problems "$name lies beside the $edge stack" }
        set previous $along
        incr placed
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} { lappend problems "the pin order places $placed of $ports ports" }
verdict pins [expr {![llength $problems] && ![dict exists $order south]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$placed ports on their edges in order, none south"}]

# SCAN CHAINS
# Chains are traced from scan_in[i] through buffers, scan input to Q, to scan_out[i].
source $::env(UBR_SCAN_CHAINS)
# Repair puts buffers, pairs of inverters and hold delay cells on these nets, so they are
# traced through all three.
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} { return [$inst findITerm X] }
    if {[regexp {^sg13g2_inv_} $master]} { return [$inst findITerm Y] }
    return ""
}
proc through_buffers {net {inverted 0}} {
    # {iterm inverted} of each load of a net, seen through repeaters
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set out [repeater_output $inst]
        if {$out ne ""} {
            set flip [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]
            if {[$out getNet] ne "NULL"} { lappend loads {*}[through_buffers [$out getNet] $flip] }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}
proc bterms_through_buffers {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set out [repeater_output [$iterm getInst]]
        if {$out ne "" && [$out getNet] ne "NULL"} { lappend found {*}[bterms_through_buffers [$out getNet]] }
    }
    return $found
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[repeater_output $driver] ne ""} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {gcp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc first_stage {inst} {
    if {[string match $::env(UBR_SYNC_FIRST_STAGE) [$inst getName]]} { return 1 }
    return 0
}
proc driver_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [repeater_output $driver] eq ""} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc unreset {inst} {
    set driver [driver_of [[$inst findITerm RESET_B] getNet]]
    expr {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]}
}
set problems {}
set lengths [dict create]
set chained [dict create]
set chain_ends [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan ports"
        continue
    }
    set net [$scan_in getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
        if {[lsearch -exact [lmap bterm [bterms_through_buffers $net] {$bterm getName}] "scan_out\[$chain\]"] >= 0} break
        set next ""
        foreach load [through_buffers $net] {
            set load [lindex $load 0]
            if {[[$load getMTerm] getName] eq "SCD"} { set next [$load getInst] }
        }
        if {$next eq "" || [dict exists $chained [$next getName]]} {
            lappend problems "chain $chain breaks after $length flops"
            break
        }
        dict set chained [$next getName] $chain
        lappend clocks [clock_root $next]
        set last $next
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { lappend problems "chain $chain ends at an open Q"; break }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} { lappend problems "chain $chain mixes clocks {$clocks}" }
    if {[lindex $clocks 0] ne [lindex $scan_chain_clocks $chain]} {
        lappend problems "chain $chain runs on {$clocks}, planned [lindex $scan_chain_clocks $chain]"
    }
    if {$last ne "" && [first_stage $last]} { lappend problems "chain $chain ends on the synchronizer stage [$last getName]" }
    if {$last ne "" && [unreset $last]} { lappend problems "chain $chain ends on [$last getName], which has no reset" }
    if {$last ne ""} { dict set chain_ends [$last getName] $chain }
    dict lappend lengths [lindex $clocks 0] $length
    puts [format "     chain %d: %s, %d flops, last %s" $chain [join $clocks ,] $length [expr {$last eq "" ? "-" : [$last getName]}]]
}
dict for {clock counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    if {$shortest == 0 || $longest > 1.1 * $shortest} { lappend problems "$clock chains range from $shortest to $longest flops" }
}
set flops 0
set unchained 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
        incr flops
        if {![string match sg13g2_sdf* $master]} { incr plain }
        if {![dict exists $chained [$inst getName]]} { incr unchained }
    }
}
if {$plain} { lappend problems "$plain flops are no scan flops" }
if {$unchained} { lappend problems "$unchained flops are in no chain" }
verdict scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : \
    "8 chains over $flops flops, lengths [join [lmap {clock counts} $lengths {list $clock $counts}] {, }]"}]

# The scan enable reaches every scan flop through a tree of buffers of fan-out 8 at most.
set problems {}
set reached 0
set stack [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $stack]} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] > 8} { lappend problems "[$net getName] drives [llength $loads] pins" }
    foreach iterm $loads {
        set inst [$iterm getInst]
        set out [repeater_output $inst]
        if {$out ne ""} {
            lappend stack [list [$out getNet] [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$inverted} { lappend problems "[$inst getName] takes scan_en inverted" }
            incr reached
        }
    }
}
set gates 0
foreach inst [$block getInsts] { if {[string match *gcp* [[$inst getMaster] getName]]} { incr gates } }
if {$reached < $flops + $gates} { lappend problems "scan_en reaches $reached of [expr {$flops + $gates}] scan enables" }
verdict scan_enable [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : \
    "a buffer tree of fan-out 8 or less reaches all $reached scan enables"}]

# SPARE CELLS
# Spares are named spare_<group>_<kind>_<index>, with group c<NN> for a cluster and k<C>_<NN>
# for a group in macro channel C. Each must be fixed, its master must be of its kind, and each
# spare flop must sit inside a chain, never at its end.
set spare_masters {
    nand2 {^sg13g2_nand2_[0-9]+$} nor2 {^sg13g2_nor2_[0-9]+$} inv {^sg13g2_inv_[0-9]+$}
    and2 {^sg13g2_and2_[0-9]+$} or2 {^sg13g2_or2_[0-9]+$} xor2 {^sg13g2_xor2_[0-9]+$}
    mux2 {^sg13g2_mux2_[0-9]+$} aoi21 {^sg13g2_a21oi_[0-9]+$} oai21 {^sg13g2_o21ai_[0-9]+$}
    buf {^sg13g2_buf_[0-9]+$} delay {^sg13g2_dlygate} flop {^sg13g2_sdf}
    tiehi {^sg13g2_tiehi$} tielo {^sg13g2_tielo$}
}
set problems {}
set unfixed {}
set spares {}
set make_up [dict create]
set kind_counts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(c[0-9]+|k[0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind] ||
        ![dict exists $spare_masters $kind]} {
        lappend problems "cannot parse the spare name $name"
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp [dict get $spare_masters $kind] $master]} { lappend problems "$name is $master, which is no $kind" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend unfixed "$name is [$inst getPlacementStatus]" }
    dict incr kind_counts $kind
    dict set make_up $group $kind [expr {[dict exists $make_up $group $kind] ? [dict get $make_up $group $kind] + 1 : 1}]
    lappend spares [list $inst $group $kind]
}

# Groups of the same make-up are printed together.
set clusters 0
set channel_groups 0
set alike [dict create]
foreach group [lsort -dictionary [dict keys $make_up]] {
    if {[string match c* $group]} { incr clusters } else { incr channel_groups }
    set cells {}
    foreach kind [dict keys $spare_masters] {
        if {[dict exists $make_up $group $kind]} { lappend cells "$kind [dict get $make_up $group $kind]" }
    }
    dict lappend alike [list [string index $group 0] [join $cells ", "]] $group
}
dict for {signature groups} $alike {
    lassign $signature type cells
    puts [format "     %s %s to %s (%d): %s" [expr {$type eq "c" ? "clusters" : "channel groups"}] \
        [lindex $groups 0] [lindex $groups end] [llength $groups] $cells]
}
if {$clusters == 0} { lappend problems "no spare cluster" }
if {$channel_groups == 0} { lappend problems "no spare group in the macro channels" }
verdict spares [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : \
    "[llength $spares] cells in $clusters clusters and $channel_groups channel groups, [join [lmap kind [dict keys $spare_masters] {
        list $kind [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]}] {, }]"}]
verdict spare_fixed [expr {[llength $spares] && ![llength $unfixed]}] [expr {[llength $unfixed] ? \
    "[llength $unfixed] spares not fixed: [join [lrange $unfixed 0 4] {; }]" : "all [llength $spares] spares fixed"}]

set problems {}
set flops 0
foreach spare $spares {
    lassign $spare inst group kind
    if {$kind ne "flop"} continue
    incr flops
    set name [$inst getName]
    if {![dict exists $chained $name]} {
        lappend problems "spare flop $name is in no chain"
    } elseif {[dict exists $chain_ends $name]} {
        lappend problems "spare flop $name ends chain [dict get $chain_ends $name]"
    }
    if {[clock_root $inst] ni {rx_clk hclk}} { lappend problems "spare flop $name is clocked from {[clock_root $inst]}" }
}
if {$flops == 0} { lappend problems "no spare flop" }
verdict spare_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : \
    "$flops spare flops, each inside a chain and none at its end"}]

# Inputs other than the clock and scan pins are held by the group's own tie cells, resets high
# and the rest low, at most 8 inputs on a tie; outputs other than a flop's Q drive nothing.
set problems {}
set tied 0
foreach spare $spares {
    lassign $spare inst group kind
    if {$kind in {tiehi tielo}} {
        set net [[$inst findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]] getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        }
        if {$loads > 8} { lappend problems "[$inst getName] holds $loads inputs" }
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && !($kind eq "flop" && $pin eq "Q")} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} { lappend problems "[$inst getName] $pin drives [[$load getInst] getName]"; break }
                }
            }
            continue
        }
        if {![$iterm isInputSignal] || $pin in {CLK SCE SCD}} continue
        set level [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [[$other getInst] getName] } }
        }
        if {![regexp "^spare_${group}_tie${level}_\[0-9\]+\$" $driver]} {
            lappend problems "[$inst getName] $pin is not held by a tie$level of $group"
        } else {
            incr tied
        }
    }
}
verdict spare_pins [expr {[llength $spares] && ![llength $problems]}] [expr {[llength $problems] ? \
    [join [lrange $problems 0 9] "; "] : "$tied inputs held by their groups' tie cells, outputs open"}]

# ROUTING LAYERS
# Signals within Metal1 to Metal5 by the flow settings and in the layout, nothing on TopMetal2.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set problems {}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {$::env($setting) ni $allowed} { lappend problems "$setting is $::env($setting)" }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] eq "SIGNAL" && $layer ni $allowed} { lappend problems "port [$bterm getName] on $layer" }
            if {$layer eq "TopMetal2"} { lappend problems "port [$bterm getName] on TopMetal2" }
        }
    }
}
set wires 0
foreach net [$block getNets] {
    set signal [expr {[$net getSigType] in {SIGNAL CLOCK RESET SCAN}}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            incr wires
            set layer [[$decoder getLayer] getName]
            if {$signal && $layer ni $allowed} { lappend problems "net [$net getName] on $layer"; break }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend problems "supply [$net getName] on TopMetal2"; break }
        }
    }
}
verdict layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $wires signal wire shapes checked, nothing on TopMetal2"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
