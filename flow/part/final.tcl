source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners $::env(FINAL_FROM)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTING KEEP-OUTS
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# NETLIST
# Written ahead of the fill, which would add a line for every filler.
write_verilog $::build_dir/final.v

# FILL
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires over them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# OUTPUTS
# Written before extraction, which drops the router's patches.
save_stage final
write_def $::build_dir/final.def

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::build_dir/final.spef
read_spef $::build_dir/final.spef
report_stage final

# SIGN-OFF MODES
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set file $::build_dir/reports/final_$mode.txt
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "%s %s setup %.1f hold %.1f" $mode $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  close $out
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -format end -group_path_count 5 >> $file
    report_checks -corner $corner -path_delay min -format end -group_path_count 5 >> $file
  }
  report_tns -max -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
}
unset ::env(SIGNOFF_MODE)
