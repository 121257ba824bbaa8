source [file join [file dirname [info script]] .. common.tcl]
open_netlist $::env(NETLIST) dwu_top
source $::build_dir/plan.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl

# Rows stay in the spine alone, so no cell lands under a partition or in the
# channels between them, which carry wires only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $spine low high
foreach row [$block getRows] {
  set y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
  if {$y < $low - 0.001 || $y > $high - 0.27 + 0.001} {
    odb::dbRow_destroy $row
  }
}

# PARTITIONS
foreach {name place} $partitions {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
set pin_width {M4 0.024 M6 0.032}
foreach pin [concat $west_pins $east_pins] {
  lassign $pin name layer x y
  set centre [expr {$x == 0 ? 0.25 : $x - 0.25}]
  place_pin -pin_name $name -layer $layer -location [list $centre $y] -pin_size [list 0.5 [dict get $pin_width $layer]]
}

report_design_area
save_stage floorplan
