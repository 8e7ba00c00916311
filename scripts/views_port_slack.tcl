# A port that drives or loads nothing, one held by case analysis and a clock source have no
# path of their own, yet OpenSTA gives them a slack (an unused address bit shows minus its
# input delay), so the table has none for them.
proc write_port_slack {path} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set ports {}
    foreach port [get_ports *] {
        dict set ports [get_full_name $port] $port
    }

    set table [open $path.tmp w]
    puts $table "port\tsetup_ns\thold_ns"
    foreach name [lsort [dict keys $ports]] {
        set port [dict get $ports $name]
        set pin [sta::get_port_pin $port]
        set side [expr {[get_property $port direction] eq "input" ? "out" : "in"}]
        set edges 0
        foreach vertex [$pin vertices] {
            incr edges [timing_edges $vertex $side]
        }
        set row [list $name]
        foreach min_max {max min} {
            set slack [get_property $port slack_$min_max]
            if {!$edges || $name in $clock_sources || [sta::pin_sim_logic_value $pin] in {0 1}
                    || ![string is double -strict $slack] || abs($slack) > 1e6} {
                set slack none
            }
            lappend row $slack
        }
        puts $table [join $row \t]
    }
    close $table
    file rename -force $path.tmp $path
}

proc timing_edges {vertex side} {
    set edges [$vertex ${side}_edge_iterator]
    set count 0
    while {[$edges has_next]} {
        $edges next
        incr count
    }
    $edges finish
    return $count
}
