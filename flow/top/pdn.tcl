source [file join [file dirname [info script]] .. common.tcl]
open_stage floorplan
source $::build_dir/plan.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND DIE
# Rails and M5/M6 straps stay in the spine: rows exist only there, the
# partitions cut the M5 straps, and the M6 straps are counted to fit. M7 to
# M9 run over the whole die, and M7 crosses the partitions' M6 supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
lassign $m6_straps m6_offset m6_count
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset -number_of_straps $m6_count
# Each partition's current enters the top through its M6 pins, and the drop
# there is set mostly by how often M7 crosses them, so M7 runs at its widest
# allowed width and nearly closest spacing. The spine keeps M3 and M5 for its
# north-south wiring. M8 carries the partitions' current east-west away
# from their centre columns, so M8 and M9 take the widest straps (2.0 um) at
# the 1.0 um spacing that the deck asks of long shapes.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the via arrays inside the deck's V6 and V8 spacing, which
# the default arrays break. V6 is a full array at the smallest pitch the
# spacing rule allows, because each crossing over a partition carries a share
# of that partition's current.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partition -macro -cells dwu_part -voltage_domains CORE -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# M9 straps end 9 nm past the north and south edges, where the neighbours
# abut, so every M9 shape is cut back to the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      if {[$sbox yMin] >= [$die yMin] && [$sbox yMax] <= [$die yMax]} {
        continue
      }
      set shape [list [$sbox getTechLayer] [$sbox xMin] [expr {max([$sbox yMin], [$die yMin])}] [$sbox xMax] [expr {min([$sbox yMax], [$die yMax])}]]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire {*}$shape STRIPE
    }
  }
}

# The grid also marks its wire ends at the die edge as pins. Only the M9
# straps are the top's supply pins.
foreach net {VDD VSS} {
  foreach port [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
        odb::dbBox_destroy $box
        if {[$layer getName] eq "M9"} {
          odb::dbBox_create $pin $layer {*}$shape
        }
      }
    }
  }
}

save_stage pdn
