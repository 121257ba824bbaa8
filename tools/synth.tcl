proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting DESIGN_TOP]
set netlist [setting NETLIST]
set report_dir [setting REPORT_DIR [file dirname $netlist]]
file mkdir $report_dir
set_thread_count [setting THREADS 8]

# LIBRARIES
# The first Liberty sets the time unit, so the cells (ps) come before the register files (ns).
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
set_dont_use -quiet [setting DONT_USE]
foreach lef [setting LEF_FILES] {
  read_lef $lef
}

# SOURCES
# Registers keep their names and polarity, including constant and equal
# ones, so that sign-off's RTL check and equivalence checking can pair them
# with the source.
read_rtl -top $top {*}[setting RTL_FILES]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(RESET_INPUTS)] && $::env(RESET_INPUTS) ne ""} {
  set_reset_inputs $::env(RESET_INPUTS)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SDC_FILE]

# BUILD
if {[info exists ::env(STAGES_DIR)] && $::env(STAGES_DIR) ne ""} {
  synthesize -effort [setting SYNTH_EFFORT medium] -stages $::env(STAGES_DIR)
} else {
  synthesize -effort [setting SYNTH_EFFORT medium]
}

# REPORTS
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_self_check > $report_dir/synth_self_check.txt

write_netlist $netlist
