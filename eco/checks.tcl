# CHECKS OF A ROUTED EDIT
# Each stops with an error on what it finds; routed_checks runs them all and
# returns the router's violation count, which is then 0.

# Router violations, from the router's own check; its report goes to
# report_dir.
proc check_router {report_dir} {
  detailed_route -check_only -output_drc $report_dir/final_drc.rpt
  set channel [open $report_dir/final_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$violations} {
    error "eco: $violations router violations, listed in $report_dir/final_drc.rpt"
  }
  return $violations
}

# Signal nets that join two or more pins and have no wire.
proc check_unrouted {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wire, first [lrange $unrouted 0 4]"
  }
}

proc routed_checks {report_dir} {
  set violations [check_router $report_dir]
  check_unrouted
  set faults [check_wiring]
  if {$faults} {
    error "eco: check_wiring finds $faults wiring faults"
  }
  check_placement -verbose
  return $violations
}
