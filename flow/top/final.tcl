source [file join [file dirname [info script]] corners.tcl]
open_corners $::env(FINAL_FROM)
set ::clock_tree_built 1
apply_settings
set report_dir $::build_dir/reports

# CHECKS
check_placement -verbose
detailed_route -check_only -output_drc $report_dir/final_drc.rpt

# VIEWS
# Written ahead of extraction, which can drop the router's patches.
save_stage final
write_def $::build_dir/final.def
write_verilog $::build_dir/final.v

# EXTRACTION
# The kit has one set of rules, so both corners share one extraction, read
# once for each corner.
set spef $::build_dir/final.spef
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $spef

# REPORTS
report_design_area > $report_dir/final_area.txt
report_func final "read_spef -corner slow $spef; read_spef -corner fast $spef"

# SCAN ENABLE
# The scan_en tree is kept from repair, so its slew and hold are checked
# here. Its paths are timed with scan_en free, as the flow times them,
# because both sign-off modes hold it constant.
set block [ord::get_db_block]
set loads {}
set buffers 0
set depth 0
set fanouts {}
set level [list [[$block findBTerm scan_en] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set count 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      incr count
      set inst [$pin getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend loads "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
    dict lappend fanouts $depth $count
  }
  if {[llength $next]} {
    incr depth
  }
  set level $next
}

set late {}
set early {}
set setup {}
set hold {}
set slew {}
set port [get_ports scan_en]
foreach name $loads {
  set pin [get_pins $name]
  lappend late [expr {[get_property $pin arrival_max] - [get_property $port arrival_max]}]
  lappend early [expr {[get_property $pin arrival_min] - [get_property $port arrival_min]}]
  lappend setup [get_property $pin slack_max]
  lappend hold [get_property $pin slack_min]
  lappend slew [get_property $pin slew_max]
}
set worst_slew [tcl::mathfunc::max {*}$slew]
set worst_hold [tcl::mathfunc::min {*}$hold]

set out [open $report_dir/final_scan_en.txt w]
puts $out "scan_en: $buffers buffers, $depth deep, [llength $loads] loads"
dict for {index counts} $fanouts {
  puts $out [format "level %d: %d nets, fanout %d to %d" $index [llength $counts] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
}
puts $out [format "latency, latest arrival: %.1f to %.1f ps" [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
puts $out [format "latency, earliest arrival: %.1f to %.1f ps" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
puts $out [format "setup slack %.1f ps, hold slack %.1f ps, worst slew %.1f ps" \
  [tcl::mathfunc::min {*}$setup] $worst_hold $worst_slew]
close $out

# The kit's cells all limit slew to 320 ps. The database is removed on a
# miss, so that make cannot take the stage as done.
if {$worst_slew > 320.0 || $worst_hold < 0.0} {
  file delete $::build_dir/final.odb
  error [format "final.tcl: scan_en loads see %.1f ps of slew and %.1f ps of hold slack" $worst_slew $worst_hold]
}
