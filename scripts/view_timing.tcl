foreach name {LIBS DB SPEF SDC PATHS REPORT WORK_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_timing: $name is not set"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

# CONSTRAINTS
# The level's own constraints without drivers, port budgets or uncertainty,
# so that each named port is timed from or to the clock edge alone, as a
# timing model's arcs are.
set file [open $::env(SDC)]
set text [read $file]
close $file
set commands {set_driving_cell|set_input_delay|set_output_delay|set_clock_uncertainty}
if {[regexp -line "^\\s*($commands)\\M.*\\\\\$" $text line]} {
  error "view_timing: cannot leave out the continued line '$line'"
}
regsub -all -line "^\\s*($commands)\\M.*\$" $text {} text
set sdc $::env(WORK_DIR)/[file rootname [file tail $::env(REPORT)]].sdc
set file [open $sdc w]
puts $file $text
close $file

unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Endpoint, required and actual time of the worst path of a report.
proc worst {args} {
  with_output_to_variable text {report_checks {*}$args -format end -digits 3}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*?\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint required actual]} {
      return [list $endpoint $required $actual]
    }
  }
  error "view_timing: no timed path for report_checks $args"
}

set paths {}
foreach path $::env(PATHS) {
  lassign [split $path :] kind clock port
  if {[get_ports -quiet $port] eq "" || [get_clocks -quiet $clock] eq ""} {
    error "view_timing: $path names no port or clock of the design"
  }
  lappend paths [list $kind $clock $port]
}

# CHECKS
# Setup against the capturing edge one period later, hold against the
# launching edge, neither with uncertainty.
set results {}
foreach item $paths {
  lassign $item kind clock port
  if {$kind ni {setup hold}} {
    continue
  }
  set_input_delay 0 -clock $clock [get_ports $port]
  if {$kind eq "setup"} {
    lassign [worst -from [get_ports $port] -path_delay max] endpoint required actual
    set period [get_property [get_clocks $clock] period]
    lappend results [list $kind $clock $port [expr {$actual - $required + $period}] $endpoint]
  } else {
    lassign [worst -from [get_ports $port] -path_delay min] endpoint required actual
    lappend results [list $kind $clock $port [expr {$required - $actual}] $endpoint]
  }
}

# OUTPUT DELAYS
# A timing model's delay arcs carry no derate, since whoever reads the model
# derates them as any cell, while its checks keep the derates of the session
# that wrote them. The outputs are therefore timed with the derates taken
# off, and with no load beyond the block's own wire.
unset_timing_derate
foreach item $paths {
  lassign $item kind clock port
  if {$kind eq "output"} {
    set_load 0 [get_ports $port]
    set_output_delay 0 -clock $clock [get_ports $port]
    lassign [worst -to [get_ports $port] -path_delay max] endpoint required actual
    lappend results [list $kind $clock $port $actual $endpoint]
  } elseif {$kind ni {setup hold}} {
    error "view_timing: unknown kind of path $kind"
  }
}

set file [open $::env(REPORT).new w]
foreach result $results {
  lassign $result kind clock port value endpoint
  puts $file [format "%s %s %s %.3f %s" $kind $clock $port $value $endpoint]
}
close $file
file rename -force $::env(REPORT).new $::env(REPORT)
