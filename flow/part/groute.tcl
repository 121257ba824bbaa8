source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners cts
set_propagated_clock [all_clocks]

# REGISTER FILE PIN EDGES
# The register files' signal pins are M4 stubs on one edge, three tracks
# apart. Vias dropped onto the stubs collide on M5 and reach into the
# macro's supply bars, so M5 is kept clear for 1 um outside that edge and the
# pins leave on M4. The strip of M4 between the stubs and the macro's own
# obstruction is closed too, because the clock net otherwise joins rclk and
# wclk through it, beside the supply bars. The keep-outs go with the fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set inset [expr {round(0.1 * $dbu)}]
set m4 [[$block getTech] findLayer M4]
set m5 [[$block getTech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [odb::Rect]
  $pins mergeInit
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      $pins merge [$iterm getBBox]
    }
  }
  set box [$inst getBBox]
  if {[$pins xMin] - [$box xMin] < [$box xMax] - [$pins xMax]} {
    odb::dbObstruction_create $block $m5 [expr {[$pins xMin] - $reach}] [$pins yMin] [$pins xMax] [$pins yMax]
    odb::dbObstruction_create $block $m4 [$pins xMax] [$pins yMin] [expr {[$box xMin] + $inset}] [$pins yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$pins xMin] [$pins yMin] [expr {[$pins xMax] + $reach}] [$pins yMax]
    odb::dbObstruction_create $block $m4 [expr {[$box xMax] - $inset}] [$pins yMin] [$pins xMin] [$pins yMax]
  }
}

# GLOBAL ROUTE
global_route -congestion_report_file $::build_dir/reports/groute_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::build_dir/reports/groute_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage groute
save_stage groute
