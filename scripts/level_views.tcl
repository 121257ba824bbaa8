# Netlist and placement-estimated parasitics of one level's database, for
# flat timing before routing. The figures that rest on them are estimates.
read_db $::env(DB)
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog $::env(NETLIST_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
