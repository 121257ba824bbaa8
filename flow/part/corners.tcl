# Both corners are loaded from the clock tree on, so that setup is repaired
# at SS and hold at SS and FF in one session. The register files have only
# a typical view, which serves at both.
proc open_corners {stage} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$stage.odb
  apply_settings
  set_routing_layers -signal M2-M6 -clock M4-M6

  # The platform gives clock wires the M2 figure (51 ohm/um). The tree is
  # routed on M4 to M6, so its estimate takes M5 (19 ohm/um).
  set_wire_rc -clock -layer M5
}

# Worst paths of each corner, skew and totals, for the run record.
proc report_stage {name} {
  set file $::build_dir/reports/$name.txt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $file
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $file
  }
  report_clock_skew -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
