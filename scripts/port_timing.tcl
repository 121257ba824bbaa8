# SETTINGS
# One mode and one corner a session. The top is timed alone, with each
# partition through its own timing view, as the top's sign-off does.
foreach name {MODE CORNER CELL_LIBS PART_LIB TOP_NETLIST TOP_SPEF SDC PORTS REPORT RUN} {
  if {![info exists ::env($name)]} {
    error "port_timing: $name is not set"
  }
}
foreach name {PART_LIB TOP_NETLIST TOP_SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "port_timing: $name $::env($name) does not exist"
  }
}
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1

# DESIGN
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(PART_LIB)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design dwu_top

# The constraints place the port budgets on the timing loaded when they are
# read, so the extraction comes first, and again after them for the port
# loads.
read_spef $::env(TOP_SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# PORTS
# Worst setup and hold of every path that ends at each port. A port that no
# path reaches stops the session.
set ports [get_ports $::env(PORTS)]
if {[llength $ports] == 0} {
  error "port_timing: no port matches $::env(PORTS)"
}
set report [open $::env(REPORT) w]
puts $report "run $::env(RUN), mode $::env(MODE), corner $::env(CORNER), slack in ps"
puts $report [format "%-16s %10s %10s" port setup hold]
set worst_setup ""
set worst_hold ""
foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
  set setup [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0]
  set hold [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0]
  if {$setup eq "" || $hold eq ""} {
    error "port_timing: no timed path ends at $port"
  }
  set setup [expr {[get_property $setup slack] * 1.0}]
  set hold [expr {[get_property $hold slack] * 1.0}]
  puts $report [format "%-16s %10.1f %10.1f" $port $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
puts $report [format "RESULT worst %.1f %.1f" $worst_setup $worst_hold]
close $report
