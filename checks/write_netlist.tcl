read_db $::env(ODB_IN)
write_verilog $::env(NETLIST_OUT)
