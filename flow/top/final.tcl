source [file join [file dirname [info script]] corners.tcl]
open_corners eco
set ::clock_tree_built 1
apply_settings
set report_dir $::build_dir/reports

# CHECKS
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/final_drc.rpt

# VIEWS
# Written ahead of extraction, which can drop the router's patches.
save_stage final
write_def $::build_dir/final.def
write_verilog $::build_dir/final.v

# EXTRACTION
# The kit has one set of rules, so both corners share one extraction, read
# once for each corner.
set spef $::build_dir/final.spef
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $spef

# REPORTS
report_design_area > $report_dir/final_area.txt
report_func final "read_spef -corner slow $spef; read_spef -corner fast $spef"
