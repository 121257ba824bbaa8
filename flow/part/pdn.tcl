source [file join [file dirname [info script]] .. common.tcl]
open_stage taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps up and down, M6 straps across. The M6 straps are
# the partition's supply pins, which the top reaches from M7. The whole
# partition current crosses them, so they are as wide and as close as the
# partition's own M6 signal routing allows (0.544 um every 2.7 um no longer
# routed clean).
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 3.6 -offset 0.449
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# Their supply pins are M4 bars across the full width, so M5 straps over each
# macro pick them up on every crossing.
# The halo stops at the north edge, where the macros are flush.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1 1 1 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.728 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The grid also turns rail and strap ends on the die edge into supply pins.
# Only the full M6 straps are kept as pins, so that the top joins the
# partition from M7 alone and nothing lands beside the signal pins on M5.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

save_stage pdn
