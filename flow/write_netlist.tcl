read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_verilog $::env(NETLIST_OUT)
