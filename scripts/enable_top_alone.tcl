# DESIGN
foreach lib [concat $::env(CELL_LIBS) $::env(PART_LIB)] {
  read_liberty $lib
}
read_db $::env(DB)
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set enable [get_ports scan_en]
unset_case_analysis $enable
set reference [at_mean_arrival clk]
set_input_delay {*}[at_mean_arrival hclk] -max 4000 -add_delay $enable
set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay $enable
set pin [lindex $reference 3]
set out [open $::env(REPORT) w]
puts $out [format "reference register of clk on the top alone: %s, arrival %.1f ps" [get_full_name $pin] \
  [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]]
close $out
set pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*"] {
  lappend pins [get_pins [get_full_name $cell]/SE]
}
report_checks -from $enable -to $pins -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full -digits 1 >> $::env(REPORT)

# TARGET
# With TARGET_PS set, the worst of these hold slacks must reach it, so that
# flat timing, whose reference lies earlier, still meets.
if {[info exists ::env(TARGET_PS)]} {
  set paths [find_timing_paths -from $enable -to $pins -path_delay min -group_path_count 1]
  set out [open $::env(REPORT) a]
  if {[llength $paths] == 0} {
    puts $out "RESULT enable_top_alone_hold_wns_ps - >=$::env(TARGET_PS) FAIL no path from scan_en"
  } else {
    set slack [get_property [lindex $paths 0] slack]
    set verdict [expr {$slack >= $::env(TARGET_PS) ? "PASS" : "FAIL"}]
    puts $out [format "RESULT enable_top_alone_hold_wns_ps %.1f >=%s %s %s" $slack $::env(TARGET_PS) $verdict $::env(RUN)]
  }
  close $out
}
