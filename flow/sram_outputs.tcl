set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(UBR_SRAM_OUTPUT_REACH) * $dbu)}]
set halo [expr {round($::env(UBR_HALO) * $dbu)}]

# SRAM READ DATA NEXT TO THE PINS
# Placement prices a net from an SRAM output as a straight line over the macro, but the
# router has to go round the stack, so a first cell left on the far side of the macro put
# release 1.1's first layout 12 to 162 fF over the pins' 64 fF limit. Every cell on an
# SRAM output net that lies further than the reach from its pin is moved to the pin, just
# outside the halo on the pin's side, before the placement's repair and legalization.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
            lassign [$cell getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
            set height [[$cell getMaster] getHeight]
            if {$pin_y > $middle} {
                set y [expr {[$box yMax] + $halo}]
            } else {
                set y [expr {[$box yMin] - $halo - $height}]
            }
            $cell setLocation $pin_x $y
            incr moved
        }
    }
}
utl::info FLW 940 "moved $moved cells on SRAM output nets next to their pins"
source $::env(UBR_RESET_TREE_TCL)
