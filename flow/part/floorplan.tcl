source [file join [file dirname [info script]] .. common.tcl]
open_netlist $::env(NETLIST) dwu_part

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.63
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# OUTLINE
# Two partitions and a 12 um channel span the die, and two partitions and the
# 40 um spine its height. A 4:1 die then needs 2W + 12 = 4 (2H + 40), so
# W = 4H + 74, and W H is the core area.
set height [expr {(-74.0 + sqrt(74.0 * 74.0 + 16.0 * $core_area)) / 8.0}]

# The height is the nearest whole number of 2.16 um steps (8 rows, 45 M4
# tracks), so that macros flush with the north edge keep their M4 pins on
# track, and the width follows from it in 0.432 um steps (sites, M3 and M5
# tracks).
set height [expr {round($height / 2.16) * 2.16}]
set width [expr {round((4.0 * $height + 74.0) / 0.432) * 0.432}]

# The rows stop one row short of the north and south edges, so that the
# rails on the outer row edges stay inside the die. The register files
# still reach the north edge over the top margin.
set margin 0.27
set core [list 0 $margin $width [expr {$height - $margin}]]
puts [format "Partition %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($width * ($height - 2 * $margin))}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

save_stage floorplan
