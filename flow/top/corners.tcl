source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Both corners in one session, so that repair sees setup at SS and hold at
# FF. The partition enters with its own view for each.
proc open_corners {stage} {
  define_corners slow fast
  foreach corner {slow fast} {
    set key [string toupper $corner]
    foreach lib [concat $::env(${key}_LIBS) $::env(PART_LIB_$key)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$stage.odb
  apply_settings
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Every row is filled, with decaps first, in all three thresholds.
proc fill_rows {} {
  set fillers {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
}

# Reading the constraints again adds to what a session holds, so the
# exceptions and case analysis that differ by mode are taken back first.
proc read_mode {mode} {
  set resets [get_ports {rst_n hresetn}]
  unset_path_exceptions -from $resets
  unset_path_exceptions -from [get_ports scan_en]
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach clock {clk hclk} {
    catch {unset_input_delay -clock $clock $resets}
  }
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
    apply_settings
  } else {
    set ::env(SIGNOFF_MODE) $mode
    apply_settings
  }
}

# Functional timing as sign-off reads it, with scan_en held low. The
# parasitics are loaded again after the constraints, whose port loads would
# otherwise be timed wrongly.
proc report_func {name parasitics} {
  set file $::build_dir/reports/${name}_func.txt
  read_mode func
  uplevel #0 $parasitics
  puts "timing of $name in func"
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end >> $file
    report_checks -corner $corner -path_delay min -group_path_count 10 -format end >> $file
  }
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $::build_dir/reports/${name}_func_paths.txt
  report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::build_dir/reports/${name}_func_paths.txt
  set clocks $::build_dir/reports/${name}_clocks.txt
  report_clock_latency -include_internal_latency > $clocks
  report_clock_skew -include_internal_latency >> $clocks
  report_clock_skew -hold -include_internal_latency >> $clocks
  report_port_arrival clk $clocks
  report_port_arrival hclk $clocks
  read_mode flow
  uplevel #0 $parasitics
}
