read_db $::env(UBR_ODB)

# LEF
write_abstract_lef -bloat_occupied_layers $::env(UBR_LEF)

# NETLISTS
# Fill, decap and antenna cells stay out of both netlists, as out of the flow's final one.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(UBR_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(UBR_POWER_NETLIST)
