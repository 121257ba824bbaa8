source [file join [file dirname [info script]] .. common.tcl]
open_stage scan_stitch
set_routing_layers -signal M2-M7 -clock M4-M7
set report_dir $::build_dir/reports

# PORT BUFFERS
# The wire from each port to its buffer is kept out of repair, since setup
# repair otherwise removes an input buffer and leaves the port on logic.
# scan_en is left out, because its own tree replaces that buffer.
buffer_ports -inputs -outputs
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1
      || [$port getName] eq "scan_en"} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$buffer getMaster] getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# PLACEMENT
set_placement_padding -global -left 1 -right 1
global_placement -incremental -timing_driven -density 0.6

# SCAN ENABLE TREE
# Built on the placed loads, ahead of repair, which then leaves it alone.
source [file join [file dirname [info script]] scan_en.tcl]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
# The flow times scan_en free. The functional mode is timed again below with
# scan_en held low, as sign-off times it.
estimate_parasitics -placement
report_design_area > $report_dir/place_area.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_flow_ends.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/place_flow_ends.txt

set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report_dir/place_func.txt
report_tns -digits 1 >> $report_dir/place_func.txt
report_worst_slack -min -digits 1 >> $report_dir/place_func.txt
report_checks -path_delay max -group_path_count 10 -format end >> $report_dir/place_func.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/place_func_paths.txt
unset ::env(SIGNOFF_MODE)

save_stage place
