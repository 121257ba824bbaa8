# SPARE GRID
# Cluster rows split the rows' height evenly, so a cell lies at most a
# quarter (top, two rows) or a sixth (partition, three rows) of the height
# from one. The column pitch then takes what is left of the reach, less an
# allowance for a cluster's own spread. Points are in database units.
proc spare_grid {block reach_um spread_um cluster_rows} {
  set dbu [$block getDbUnitsPerMicron]
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + [$row getSiteCount] * [$site getWidth])}]
    set y1 [expr {max($y1, $y + [$site getHeight])}]
  }
  set reach [expr {$reach_um * $dbu}]
  set spread [expr {$spread_um * $dbu}]
  set vertical [expr {($y1 - $y0) / (2.0 * $cluster_rows)}]
  set columns [expr {int(ceil(($x1 - $x0) / (2.0 * ($reach - $vertical - $spread))))}]
  set pitch [expr {($x1 - $x0) / double($columns)}]
  set points {}
  for {set row 0} {$row < $cluster_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {round($x0 + ($column + 0.5) * $pitch)}] \
        [expr {round($y0 + (2 * $row + 1) * $vertical)}]]
    }
  }
  return [list $columns $pitch $vertical $points]
}

# SPARE SITES
# A box of SPARE_SITE_ROWS rows and SPARE_SITE_UM at each grid point is kept
# free of cells and of M2 wires until the spare stage, because a dense
# region of a routed layout can leave no site whose pins reach a clear M2
# track. The boxes are listed in the build folder, and the spare stage takes
# out exactly these blockages.
proc reserve_spare_sites {block file} {
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half_width [expr {round($::env(SPARE_SITE_UM) * $dbu / 2.0)}]
  set rows $::env(SPARE_SITE_ROWS)
  lassign [spare_grid $block $::env(SPARE_REACH_UM) $::env(SPARE_SPREAD_UM) $::env(SPARE_CLUSTER_ROWS)] \
    columns pitch vertical points
  set m2 [[$block getDataBase] getTech]
  set m2 [$m2 findLayer M2]
  set out [open $file w]
  set count 0
  set step [expr {round(0.27 * $dbu)}]
  foreach point $points {
    lassign $point gx gy
    set first [expr {round(($gy - $rows * $row_height / 2.0) / double($row_height)) * $row_height}]
    set last [expr {$first + $rows * $row_height}]
    # The box moves along the rows, at most 8 um, to clear the taps and
    # edge cells, and is left out over a macro.
    set box {}
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16 17 -17 18 -18 19 -19 20 -20 21 -21 22 -22 23 -23 24 -24 25 -25 26 -26 27 -27 28 -28 29 -29} {
      set x [expr {$gx + $shift * $step}]
      set candidate [list [expr {$x - $half_width}] $first [expr {$x + $half_width}] $last]
      if {![llength [placed_in {*}$candidate]]} {
        set box $candidate
        break
      }
    }
    if {$box eq ""} {
      continue
    }
    odb::dbBlockage_create $block {*}$box
    odb::dbObstruction_create $block $m2 {*}$box
    puts $out $box
    incr count
  }
  close $out
  puts "spare sites: $count of [llength $points] grid points kept free"
}

# Macros, taps and edge cells over a box.
proc placed_in {x0 y0 x1 y1} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend found $inst
    }
  }
  return $found
}

# The spare stage's first step.
proc release_spare_sites {block file} {
  if {![file exists $file]} {
    error "spare sites: $file is missing"
  }
  set wanted {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lappend wanted $line
    }
  }
  close $handle
  set blockages 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $wanted} {
      odb::dbBlockage_destroy $blockage
      incr blockages
    }
  }
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M2" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $wanted} {
      odb::dbObstruction_destroy $obstruction
      incr obstructions
    }
  }
  if {$blockages != [llength $wanted] || $obstructions != [llength $wanted]} {
    error "spare sites: $blockages blockages and $obstructions obstructions found for [llength $wanted] boxes"
  }
  puts "spare sites: $blockages boxes released"
}
