read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, partitions and signal pins. The supply grid and its M9 pins would
# hide the placement, so they are dropped from this copy.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
save_image -width 2400 $::env(IMAGE)

# The spine alone, where the top's cells are, with a margin of the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set low 0
set high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwu_part"} {
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
      set low [expr {max($low, [$box yMax])}]
    } else {
      set high [expr {min($high, [$box yMin])}]
    }
  }
}
set margin [expr {5.0 * $dbu}]
set area [list 0 [expr {($low - $margin) / $dbu}] [expr {[[$block getDieArea] xMax] / $dbu}] [expr {($high + $margin) / $dbu}]]
save_image -area $area -width 4000 $::env(SPINE_IMAGE)
