source [file join [file dirname [info script]] corners.tcl]
open_corners final
set ::clock_tree_built 1
apply_settings
set report_dir $::build_dir/reports
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction of the routed top where a run has left one,
# else the final stage's.
foreach corner {slow fast} {
  set spef $::build_dir/final.spef
  if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/$corner.spef]} {
    set spef $::env(ECO_SPEF_DIR)/$corner.spef
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}

# REPAIR
# Only new and resized cells may move, so every cell is locked first and
# the changed ones are freed after the repair.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed]} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr changed
  }
}
puts "eco: $changed new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# ROUTE
fill_rows
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# VIEWS
# Written ahead of extraction, which can drop the router's patches.
save_stage eco
write_def $::build_dir/eco.def
write_verilog $::build_dir/eco.v

# EXTRACTION AND REPORTS
set spef $::build_dir/eco.spef
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $spef
report_design_area > $report_dir/eco_area.txt
report_func eco [list read_spef $spef]
