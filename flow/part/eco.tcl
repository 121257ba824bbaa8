source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners route
set_propagated_clock [all_clocks]

# The database is saved ahead of every extraction, which drops the router's
# patches.
save_stage eco

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::build_dir/route.spef
read_spef $::build_dir/route.spef
report_stage route

# REPAIR
# Misses left on the extracted wires are repaired here and the changed nets
# routed again. A layout that meets leaves this stage without an edit.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "Routed setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 5} {
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -top_routing_layer M6 -verbose 1
  save_stage eco

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::build_dir/eco.spef
  read_spef $::build_dir/eco.spef
  puts [format "After repair setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  puts "eco: routed timing met, no edit"
}
