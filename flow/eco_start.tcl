read_db $::env(START_DB)
write_verilog $::env(START_NETLIST)
