source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners groute
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $::build_dir/reports/droute_drc.rpt -top_routing_layer M6 -verbose 1
check_placement -verbose

save_stage route
