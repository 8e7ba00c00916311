source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UBR_ECO_IN).odb $::env(UBR_ECO_IN).sdc
set block [ord::get_db_block]
set reports $::env(UBR_ECO_REPORTS)
file mkdir $reports
set_propagated_clock [all_clocks]

# PARASITICS
# Both corners time on the wires as routed, extracted with the platform's rules. The platform's
# RC settings lower every via's resistance tenfold for the placement estimates, so extraction
# first takes each cut layer's own value back from the technology LEF.
set lef [open $::env(TECH_LEF)]
set layer ""
set type ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set type "" }
    regexp {^\s+TYPE\s+(\S+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "ECO via $layer $ohms ohm"
    }
}
close $lef

proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}
extract $::env(UBR_ECO_IN)

proc report_state {label} {
    puts "ECO $label"
    foreach corner {slow fast} {
        puts [format "ECO %s %s setup %.4f hold %.4f" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state before

# BASE CELLS
# Every cell of the base keeps its master and place unless repair touches it.
set base_masters [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set base_nets [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set base_nets [$net getName] [lsort $pins]
}

# SPARES
# The ECO uses no spare, and repair may neither size nor buffer one.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# CLOCK TREE
# The tree is frozen: its nets and the cells that drive them are kept out of repair.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
            [$iterm getInst] setDoNotTouch 1
            lappend tree_cells [$iterm getInst]
        }
    }
}
puts "ECO clock tree cells kept: [llength $tree_cells]"

# REPAIR
# Transitions first, by resizing the driver where that suffices, then hold with a margin
# over the 60 ps uncertainty; setup is checked after each step.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(UBR_ECO_SLEW_MARGIN) -cap_margin $::env(UBR_ECO_CAP_MARGIN)
report_state after_design

# Hold is repaired with added cells, and the base's cells keep their sizes through it. On
# release 1.2's base a buffer that drives 660 um of wire went from drive 2 to drive 1 here,
# which the round's estimates passed and sign-off read at 0.82 ns.
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_timing -hold -hold_margin $::env(UBR_ECO_HOLD_MARGIN) -setup_margin 0.0
foreach inst $held {
    $inst setDoNotTouch 0
}
report_state after_hold
foreach inst $tree_cells {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 0 }
}

# CHANGED CELLS
# Only added and resized cells are legalized, the rest stay locked where they were.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved [dict create]
set changed_names [dict create]
foreach inst $changed {
    set name [$inst getName]
    dict set changed_names $name 1
    if {![dict exists $base_places $name] || [dict get $base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
puts "ECO cells added or resized: [llength $changed], placed anew: [dict size $moved]"

# REROUTE
# Only the nets that gained or lost a pin, or reach an added or resized cell, lose their
# wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    set touched [expr {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [lsort $pins]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_names [[$iterm getInst] getName]]} { set touched 1; break }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "ECO nets rerouted: $rerouted"
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $reports/eco_antennas.log

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract $::env(UBR_ECO_OUT)
report_state after_route
write_db $::env(RESULTS_DIR)/$::env(UBR_ECO_OUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(UBR_ECO_OUT).sdc
