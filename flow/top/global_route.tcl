source [file join [file dirname [info script]] corners.tcl]
open_corners cts
set ::clock_tree_built 1
apply_settings

# LAYERS
# The top routes M2 to M7 and keeps M8 and M9 for the grid. A quarter of
# each layer is held back for the detailed router, as the kit's flow does.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ROUTE
global_route -congestion_report_file $::build_dir/reports/global_route_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 10

# Shift mode times the resets as plain inputs through the test_mode bypass,
# which the flow's constraints leave out of hold, so it gets a hold pass of
# its own.
read_mode shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
read_mode flow
estimate_parasitics -global_routing

detailed_placement
global_route -end_incremental

# REPORTS
report_design_area > $::build_dir/reports/global_route_area.txt
report_func global_route {estimate_parasitics -global_routing}

save_stage global_route
