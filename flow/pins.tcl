set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# PIN ORDER
set order [dict create]
set edge ""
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
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend order $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend order $edge $line
    }
}
close $file

# COVERAGE
# Every port has exactly one place, and no port goes south.
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        utl::error FLW 920 "port [$bterm getName] is missing from the pin order"
    }
}
foreach name $listed {
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 921 "pin order names $name, which is no port"
    }
}
if {[dict exists $order south]} {
    utl::error FLW 922 "the pin order puts ports on the south edge"
}

# SPANS
# West and east pins share the band above the macro stacks; north pins spread over the top edge.
set db [ord::get_db]
set bank_height [expr {[[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight] / double($dbu)}]
set buffer_height [expr {[[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight] / double($dbu)}]
set stack_top [expr {4 * $bank_height + $buffer_height + 2 * $::env(UBR_CHANNEL) + 2 * $::env(UBR_BACK_TO_BACK) + $::env(UBR_HALO)}]
set margin 20.0
set spans [dict create \
    west [list $stack_top [expr {$die_top - $margin}]] \
    east [list $stack_top [expr {$die_top - $margin}]] \
    north [list [expr {$die_left + $margin}] [expr {$die_right - $margin}]]]

# PLACEMENT
dict for {edge names} $order {
    lassign [dict get $spans $edge] start end
    set pitch [expr {($end - $start) / [llength $names]}]
    set position [expr {$start + $pitch / 2}]
    foreach name $names {
        switch $edge {
            west  { set layer $::env(UBR_PIN_LAYER_SIDES); set location [list $die_left $position] }
            east  { set layer $::env(UBR_PIN_LAYER_SIDES); set location [list $die_right $position] }
            north { set layer $::env(UBR_PIN_LAYER_NORTH); set location [list $position $die_top] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
