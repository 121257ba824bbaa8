source [file join [file dirname [info script]] .. common.tcl]
open_stage scan_swap
source $::build_dir/plan.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAP REGIONS
# Registers that drive or capture a partition pin directly are its taps. They
# are held to the spine opposite its pin field, so that the wire from each tap
# to its pin stays short and alike for all four partitions.
foreach {name box} $tap_regions {
  set partition [$block findInst $name]
  set region [odb::dbRegion_create $block taps_$name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set taps {}
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    if {[[$pin getMTerm] getName] in {clk scan_en}} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $partition && [string match SDFH* [[$inst getMaster] getName]]} {
        dict set taps [$inst getName] $inst
      }
    }
  }
  foreach inst [dict values $taps] {
    $region addInst $inst
  }
  puts "taps of $name: [dict size $taps] registers"
}

# PLACEMENT
# Cells keep a site of padding on each side for the repairs that follow.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.6

save_stage global_place
