source [file join [file dirname [info script]] corners.tcl]
open_corners place
source $::build_dir/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc to_dbu {microns} {
  expr {round($microns * $::dbu)}
}

# A trunk buffer placed at x, y, driving a new clock net.
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# CORE TRUNK
# The core clock enters at the west pin and runs along the middle of the
# spine to the die centre. The tree below starts there, so the west and east
# port registers and all four partitions are built from one point at the
# same distance.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]

lassign $spine spine_low spine_high
set trunk_y [expr {($spine_low + $spine_high) / 2}]
set centre_x [expr {[lindex $die_area 2] / 2}]
set trunk_step 60.0
set trunk_count [expr {int(ceil($centre_x / $trunk_step))}]

set net $clock_net
for {set index 0} {$index <= $trunk_count} {incr index} {
  set x [expr {min(2.0 + $index * $trunk_step, $centre_x)}]
  set net [trunk_buffer clk_trunk_$index $x $trunk_y $net]
}
set hub_net $net
foreach pin $sinks {
  $pin disconnect
  $pin connect $hub_net
}
global_connect
detailed_placement

# GATED TREES
# The trees below the clock gates are built first. The tree from the hub
# then counts their delay and starts each gate that much earlier.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer M5
set tree_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L

# MAIN TREES
# Each partition clock pin is started early by the insertion delay that its
# timing view gives, so its registers land with the top's.
set fabric_net [[$block findBTerm hclk] getNet]
clock_tree_synthesis -clk_nets [list [$hub_net getName] [$fabric_net getName]] \
  -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L -max_skew 30
detailed_placement

# REPAIR
# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists. Setup is repaired with 50 ps in hand
# here and at global route, since detailed routing loses up to that much on
# the partition outputs.
set ::clock_tree_built 1
apply_settings
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $::build_dir/reports/cts_area.txt
report_func cts {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

save_stage cts
