read_db $::env(FLAT_DB)
write_verilog $::env(FLAT_NETLIST_OUT)
