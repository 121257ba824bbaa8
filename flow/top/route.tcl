source [file join [file dirname [info script]] corners.tcl]
open_corners global_route
set ::clock_tree_built 1
apply_settings
estimate_parasitics -global_routing

# FILL
# Rows are filled before routing, so that the router sees every cell and no
# decap lands beside a finished wire.
fill_rows
check_placement -verbose

# ROUTE
detailed_route -output_drc $::build_dir/reports/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# VIEWS
# Written ahead of extraction, which can drop the router's patches. The
# ECO stage compares its own DEF with this one.
save_stage route
write_def $::build_dir/route.def

# EXTRACTION
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/route.spef
