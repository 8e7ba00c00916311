read_db $::env(UBR_ODB)
write_def $::env(UBR_DEF)
write_verilog $::env(UBR_NETLIST)
