source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners place

# CLOCK TREE
clock_tree_synthesis -max_skew 30 -max_sink_slew 55
report_cts -out_file $::build_dir/reports/cts_tree.txt

# TREE BUFFERS UNDER THE STRAPS
# A tree buffer switches the whole load of its branch, and between two M5
# strap pairs that current runs along the thin M1 and M2 rails. Two leaf
# buffers of the first 1.2 GHz layout of release 1.8 sat 2.6 um from a strap
# at a row end beside a register file and took the partition's static drop
# to 1.15%. Each tree buffer therefore moves along its row onto the nearest
# M5 strap that crosses the row, and the placement after the repair makes it
# legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {3 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach strap $straps {
    lassign $strap x y0 y1
    if {$centre_y < $y0 || $centre_y > $y1} {
      continue
    }
    if {$best eq "" || abs($x - $centre_x) < abs($best - $centre_x)} {
      set best $x
    }
  }
  if {$best eq "" || abs($best - $centre_x) > $reach} {
    continue
  }
  set x [expr {[$box xMin] + round(($best - $centre_x) / double($site_width)) * $site_width}]
  $inst setLocation $x [$box yMin]
  incr moved
}
puts "tree buffers moved onto M5 straps: $moved"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
