source [file join [file dirname [info script]] .. common.tcl]
open_stage scan_swap
source $::build_dir/plan.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAP REGIONS
# Registers that drive or capture a partition pin are its taps. A register
# drives through the inverter on its QN and an enabled one captures through
# a multiplexer, so one cell on the way is followed. The taps are held to the spine opposite the pin field, so
# that the wire from each tap to its pin stays short and alike for all four
# partitions.
proc registers_on {net partition {depth 0}} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {$inst eq $partition} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $inst
    } elseif {$depth == 0 && ![[$inst getMaster] isBlock]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$other ne $pin && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend found {*}[registers_on $next $partition 1]
        }
      }
    }
  }
  return $found
}

foreach {name box} $tap_regions {
  set partition [$block findInst $name]
  set region [odb::dbRegion_create $block taps_$name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set taps {}
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] in {clk scan_en}} {
      continue
    }
    foreach inst [registers_on $net $partition] {
      dict set taps [$inst getName] $inst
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
