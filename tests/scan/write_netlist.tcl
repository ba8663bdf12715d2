read_db $::env(PARTITION_DB)
write_verilog $::env(NETLIST)
