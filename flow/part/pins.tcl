source [file join [file dirname [info script]] .. common.tcl]
open_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ORDER
# West to east: drain columns 0 to 3 face groups 0 and 1, the inputs and the
# clock face the activation buffer and sequencer at the centre, and columns
# 4 to 7 face groups 2 and 3. Half of the scan ports close each end.
set order [concat \
  [bits scan_in 0 7] [bits scan_out 0 7] \
  [bits drain_data 0 127] \
  drain_valid drain_set [bits drain_row 0 6] [bits drain_tile 0 5] \
  stat_idle stat_nan act_credit grad_credit \
  act_valid act_last [bits act_tag 0 7] [bits act_data 0 63] \
  clk rst_n drain_slot scan_en \
  [bits act_data 64 127] \
  grad_valid [bits grad_data 0 95] \
  [bits drain_data 128 255] \
  [bits scan_in 8 15] [bits scan_out 8 15]]

set missing {}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  if {[$bterm getName] ni $order} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] || [llength $order] != $signal_count} {
  error "pins.tcl: the pin order does not match the ports (missing: $missing)"
}

# SUPPLY STRAPS
# M5 straps run down to the first row, so an M5 pin below one would have no
# way in on M5. Such a pin goes to M3 instead.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {double([$wire xMin]) / $dbu - 0.1}] [expr {double([$wire xMax]) / $dbu + 0.1}]]
      }
    }
  }
}

proc under_strap {x straps} {
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      return 1
    }
  }
  return 0
}

# FIELD
# Neighbouring pins alternate between M3 and M5 at 0.144 um, so pins on one
# layer stand 0.288 um apart (8 M3 or 6 M5 tracks).
set pitch 0.144
set start [expr {$width / 2.0 - $pitch * ([llength $order] - 1) / 2.0}]
set index 0
foreach name $order {
  set x [expr {$start + $index * $pitch}]
  set layer [expr {$index % 2 && ![under_strap $x $straps] ? "M5" : "M3"}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
puts [format "Pin field %.2f to %.2f um on the south edge, %d pins" $start [expr {$start + ($index - 1) * $pitch}] $index]

save_stage pins
