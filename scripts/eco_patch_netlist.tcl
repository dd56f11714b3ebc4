read_db $::env(ECO_BASE_DB)
write_verilog $::env(ECO_BASE_NETLIST)
