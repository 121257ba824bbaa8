source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners place

# CLOCK TREE
clock_tree_synthesis -max_skew 30 -max_sink_slew 55
report_cts -out_file $::build_dir/reports/cts_tree.txt

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
