source [file join [file dirname [info script]] .. common.tcl]
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# The macros reach over the top row margin, outside the core, where
# place_macro refuses them, so they are placed through the database.
proc place_register_file {block name x y orient} {
  set inst [$block findInst $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ACCUMULATORS
# Column group k takes the k-th quarter of the width. Its gate macro (R0, pins
# west) and up macro (MY, pins east) stand back to back on the quarter's
# centre line, flush with the north edge, with their pins facing out, the gate
# macro's to the west and the up macro's to the east. The lane logic is left
# to the placer (specification, "Inside the partition": every trial that held
# gate lanes west and up lanes east lost placed slack). The up
# macro is on the site grid and the gate macro abuts it exactly: the macro
# width is not a whole number of sites, and a gap of a few nm between the two
# obstructions breaks the spacing rules on M1 to M3.
set site 0.054
foreach name [macros_of $block fakeregfile_128x64] {
  if {![regexp {u_acc_(gate|up)_([0-3])} $name -> set_name group]} {
    error "macros.tcl: unexpected accumulator instance $name"
  }
  set master [[$block findInst $name] getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set centre [expr {($group + 0.5) * $width / 4.0}]
  set y [expr {$height - $macro_height}]
  if {$set_name eq "gate"} {
    place_register_file $block $name [expr {[snap_up $centre $site] - $macro_width}] $y R0
  } else {
    place_register_file $block $name [snap_up $centre $site] $y MY
  }
}

# ACTIVATION BUFFER
# The two halves of the 128-bit word stand back to back at the centre, above
# the pin field, with their pins facing the lanes on both sides. They sit
# up to 0.048 um below the north edge, on the M4 grid, because 28 um is not
# a whole number of M4 tracks.
set centre [expr {$width / 2.0}]
foreach name [macros_of $block fakeregfile_64x64] {
  set master [[$block findInst $name] getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set y [snap_down [expr {$height - $macro_height}] 0.048]
  if {[string match *u_act_buf_0* $name]} {
    place_register_file $block $name [expr {[snap_up $centre $site] - $macro_width}] $y R0
  } else {
    place_register_file $block $name [snap_up $centre $site] $y MY
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "%-28s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
  }
}

save_stage macros
