set block [ord::get_db_block]

# TRUNK DRIVE
# The tree builder sizes a trunk cell by its load alone and can leave a drive-4 or drive-8
# cell on a trunk net hundreds of um long, which every register behind it pays for. Each
# tree cell that drives only other tree cells over more than UBR_CLOCK_TRUNK_SPAN um takes
# the drive-16 cell of its kind.
set dbu [$block getDbUnitsPerMicron]
set trunk_cells 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set tree_only 1
    foreach iterm [$net getITerms] {
        if {![string match clkbuf_* [[$iterm getInst] getName]]} { set tree_only 0 }
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    if {!$tree_only || $span <= $::env(UBR_CLOCK_TRUNK_SPAN)} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[regsub {^(sg13g2_(buf|inv))_(4|8)$} $master {\1_16} strong]} {
        replace_cell [[$driver getInst] getName] $strong
        incr trunk_cells
    }
}
puts "\[INFO FLW-0938\] trunk drive: $trunk_cells tree cells over $::env(UBR_CLOCK_TRUNK_SPAN) um of trunk net take drive 16"

# SRAM CLOCK LEAD
# Each SRAM clock pin joins the tree up to UBR_SRAM_CLOCK_LEVELS buffer levels above the leaf
# net of the registers that take its read data, so that it is clocked ahead of them and the
# read path gains that time. Hold into its inputs is repaired below.
proc tree_driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return ""
}
# Manhattan distance in um from a net's driver to a point in database units.
proc driver_distance {net x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            return [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        }
    }
    return 1e9
}
foreach entry $::ubr_sram_clocks {
    lassign $entry name root_name parked_name
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm A_CLK]
    set parked [$block findNet $parked_name]

    # The leaf nets of the registers on the SRAM's read data, through repair buffers if any,
    # nearest register first. A row's registers can also sit by the read select in the canyon,
    # and a tree net above a leaf can lie far from the pin.
    set pin_x [[$clock_pin getBBox] xCenter]
    set pin_y [[$clock_pin getBBox] yCenter]
    set leaves {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 3 && [llength $nets] && ![llength $leaves]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[$load getIoType] ne "INPUT" || [[$cell getMaster] isBlock]} continue
                set clock [$cell findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                    lassign [$cell getLocation] x y
                    lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$clock getNet]]
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {![llength $leaves]} {
        utl::error FLW 931 "$name: no register found on its read data"
    }

    # The net UBR_SRAM_CLOCK_LEVELS above the nearest leaf that has room there for one more load
    # under the kit's fan-out limit; never the leaf itself. Only where no leaf of the read
    # registers has room that high does the pin take the highest lower net with room, nearest
    # leaf first.
    set target ""
    set joined 0
    foreach entry [lsort -integer -index 0 $leaves] {
        set net [lindex $entry 1]
        for {set level 1} {$level <= $::env(UBR_SRAM_CLOCK_LEVELS)} {incr level} {
            set parent [tree_driver_input $net]
            if {$parent eq "" || [$parent getName] eq $root_name} break
            set net $parent
            if {$level > $joined && [llength [$net getITerms]] - 1 < $::env(UBR_CLOCK_MAX_FANOUT)} {
                set target $net
                set joined $level
                set leaf [lindex $entry 1]
            }
        }
        if {$joined == $::env(UBR_SRAM_CLOCK_LEVELS)} break
    }
    if {$target eq ""} {
        utl::error FLW 933 "$name: no tree net above the leaves of its read registers has room for its clock pin"
    }
    $clock_pin disconnect
    $clock_pin connect $target
    odb::dbNet_destroy $parked

    # Joined at full height, a buffer of its own stands between the tree net and the pin. Joined
    # lower, the pin takes the tree net unbuffered, one buffer ahead of its registers as at full
    # height: two banks whose read registers share one upper net had left the second one level
    # above its leaf behind a buffer of its own, clocked with its registers instead of ahead of
    # them (lead -0.004 ns).
    if {$joined < $::env(UBR_SRAM_CLOCK_LEVELS)} {
        utl::info FLW 935 "$name clock pin joins [$target getName] unbuffered, $joined levels above [$leaf getName]"
        continue
    }
    # A buffer of its own keeps the pin's slew within the macro's limit on the upper net.
    set short [string map {. _} [string range $name 0 [string last .u_macro $name]-1]]
    insert_buffer -buffer_cell $::env(UBR_SRAM_CLOCK_BUFFER) -load_pins [get_pins $name/A_CLK] \
        -buffer_name ${short}_clock_buffer -net_name ${short}_clock

    # Where the tree net's driver stands more than UBR_SRAM_CLOCK_REACH um from the pin, the
    # buffer moves beside that driver, so that the long wire is the SRAM's own and not the tree
    # net's: a pin joined 545 um away loaded a trunk net and left the registers below it 0.33 ns
    # after the mean. The legalization below finds the buffer a row.
    set distance [driver_distance $target $pin_x $pin_y]
    if {$distance > $::env(UBR_SRAM_CLOCK_REACH)} {
        foreach iterm [$target getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
            }
        }
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                [$iterm getInst] setLocation $driver_x $driver_y
            }
        }
        utl::info FLW 934 [format "%s: clock buffer placed beside the tree net's driver, %.0f um from the pin" $name $distance]
    }
    utl::info FLW 932 "$name clock pin joins [$target getName] through its own buffer, $joined levels above [$leaf getName]"
}

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(UBR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
