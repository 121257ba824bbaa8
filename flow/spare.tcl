source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_sites.tcl]
source [file join [file dirname [info script]] .. eco checks.tcl]
set report_dir $::build_dir/reports
file mkdir $report_dir

# DATABASE
# The level's routed database after its ECO stage. No timing view is read,
# because the stage adds only cells whose outputs stay open.
read_db $::env(SPARE_FROM)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {$level eq "part"} {
  release_spare_sites $block $::build_dir/spare_sites.txt
}

# CLUSTER MIX
# Name, master and count of each spare of a cluster. Gates take the
# grade's gate threshold, flops that of the level's scan flops.
set gate_vt $::env(SPARE_GATE_VT)
set flop_vt $::env(SPARE_FLOP_VT)
if {$level eq "part"} {
  set per_type 2
} else {
  set per_type 1
}
set mix {}
foreach {type master} {inv INVx2 buf BUFx4 nand NAND2x1 nor NOR2x1 aoi AOI21x1 oai OAI21x1} {
  lappend mix $type ${master}_ASAP7_75t_$gate_vt $per_type
}
lappend mix xor XOR2x1_ASAP7_75t_$gate_vt 1
if {$per_type > 1} {
  lappend mix xnor XNOR2x1_ASAP7_75t_$gate_vt 1
}
lappend mix sdfh SDFHx1_ASAP7_75t_$flop_vt $per_type
set reset_mix [list adff DFFASRHQNx1_ASAP7_75t_$flop_vt 2]

# Inputs of NAND, AOI, XOR, INV and BUF spares and the flops' set and reset
# go high, the rest low, so that each tie cell drives about half the pins.
proc tie_level {type pin} {
  if {$type in {inv buf nand aoi xor xnor}} {
    return hi
  }
  if {$type eq "adff" && $pin in {RESETN SETN}} {
    return hi
  }
  return lo
}

# ROWS
# Placement rows and the region that they span.
set rows {}
set region_x0 1e12
set region_y0 1e12
set region_x1 -1e12
set region_y1 -1e12
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set count [$row getSiteCount]
  lappend rows [list $x $y [$row getOrient] $count]
  set region_x0 [expr {min($region_x0, $x)}]
  set region_y0 [expr {min($region_y0, $y)}]
  set region_x1 [expr {max($region_x1, $x + $count * $site_width)}]
  set region_y1 [expr {max($region_y1, $y + $row_height)}]
}
puts [format "spare: %d rows over %.3f x %.3f um" [llength $rows] \
  [expr {($region_x1 - $region_x0) / double($dbu)}] [expr {($region_y1 - $region_y0) / double($dbu)}]]

# OCCUPIED SITES
# In the partition every placed cell blocks its sites, and the fill comes
# later. At the top the rows are filled, so fill cells give way, but only
# whole ones, and a run of them that a cluster takes must be covered
# exactly, since no fill is added afterwards.
proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set fill [is_fill $inst]
  set first [expr {$region_y0 + (([$box yMin] - $region_y0) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells $y [list [$box xMin] [$box xMax] $fill [$inst getName]]
  }
}

# Free spans of each row: runs of empty sites in the partition, runs of
# whole fill cells at the top, each with its cell boundaries.
set spans {}
foreach row $rows {
  lassign $row x y orient count
  set row_end [expr {$x + $count * $site_width}]
  set cells {}
  if {[dict exists $row_cells $y]} {
    foreach cell [dict get $row_cells $y] {
      if {[lindex $cell 1] > $x && [lindex $cell 0] < $row_end} {
        lappend cells $cell
      }
    }
  }
  set cells [lsort -integer -index 0 $cells]
  if {$level eq "part"} {
    set cursor $x
    foreach cell $cells {
      lassign $cell x0 x1
      if {$x0 > $cursor} {
        lappend spans [list $y $orient [list $cursor $x0] {}]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$row_end > $cursor} {
      lappend spans [list $y $orient [list $cursor $row_end] {}]
    }
  } else {
    set bounds {}
    set names {}
    foreach cell $cells {
      lassign $cell x0 x1 fill name
      if {$fill && [llength $bounds] && [lindex $bounds end] == $x0} {
        lappend bounds $x1
        lappend names $name
      } elseif {$fill} {
        if {[llength $bounds] > 1} {
          lappend spans [list $y $orient $bounds $names]
        }
        set bounds [list $x0 $x1]
        set names [list $name]
      } else {
        if {[llength $bounds] > 1} {
          lappend spans [list $y $orient $bounds $names]
        }
        set bounds {}
        set names {}
      }
    }
    if {[llength $bounds] > 1} {
      lappend spans [list $y $orient $bounds $names]
    }
  }
}
puts "spare: [llength $spans] free spans"

# ROUTED SHAPES
# Every wire, via and supply shape on M1, V1 and M2, binned by micron.
set bin 1000
set shapes [dict create]
proc add_shape {layer x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      dict lappend ::shapes "$layer,$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
set tech [[ord::get_db] getTech]
set kept_layers {M1 V1 M2}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] vx0 vy0 vx1 vy1
        set cx [expr {($vx0 + $vx1) / 2}]
        set cy [expr {($vy0 + $vy1) / 2}]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$name in $kept_layers} {
            add_shape $name [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}]
          }
        }
      } else {
        set name [[$shape getTechLayer] getName]
        if {$name in $kept_layers} {
          add_shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name in $kept_layers} {
        add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "spare: routed shapes binned in [dict size $shapes] bins"

# M2 tracks, for the via that each pin needs.
set m2_tracks {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M2"} {
    set m2_tracks [$grid getGridY]
  }
}
set via12 [$tech findVia VIA12]
set via_m2 {}
foreach box [$via12 getBoxes] {
  if {[[$box getTechLayer] getName] eq "M2"} {
    set via_m2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spacing 18

# M2 runs east and west, and its end-of-line rules reach further along a
# track than the plain spacing, so shapes on it are kept two pitches clear
# at their ends.
set line_end 72

proc clear_of_routes {layer x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::shapes "$layer,$bx,$by"]} {
        continue
      }
      foreach box [dict get $::shapes "$layer,$bx,$by"] {
        lassign $box sx0 sy0 sx1 sy1
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          return 0
        }
      }
    }
  }
  return 1
}

# An M2 shape needs the line-end reach along its own track, and on the
# tracks beside it no line end within that reach (corner spacing); wires
# that run beside it are fine.
proc m2_clear {x0 y0 x1 y1} {
  if {![clear_of_routes M2 [expr {$x0 - $::line_end}] [expr {$y0 - $::spacing}] [expr {$x1 + $::line_end}] [expr {$y1 + $::spacing}]]} {
    return 0
  }
  set wx0 [expr {$x0 - $::line_end}]
  set wx1 [expr {$x1 + $::line_end}]
  set wy0 [expr {$y0 - 3 * $::spacing}]
  set wy1 [expr {$y1 + 3 * $::spacing}]
  for {set bx [expr {$wx0 / $::bin}]} {$bx <= $wx1 / $::bin} {incr bx} {
    for {set by [expr {$wy0 / $::bin}]} {$by <= $wy1 / $::bin} {incr by} {
      if {![dict exists $::shapes "M2,$bx,$by"]} {
        continue
      }
      foreach box [dict get $::shapes "M2,$bx,$by"] {
        lassign $box sx0 sy0 sx1 sy1
        if {$sx0 < $wx1 && $sx1 > $wx0 && $sy0 < $wy1 && $sy1 > $wy0 && ($sx1 <= $x0 || $sx0 >= $x1)} {
          return 0
        }
      }
    }
  }
  return 1
}

# Master shapes on M1, V1 and M2 at a place, as {kind layer box}.
proc placed_shapes {master x y orient} {
  set height [$master getHeight]
  set found {}
  set transform [list $x $y $orient $height]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $::kept_layers} {
          lappend found [list [$mterm getName] $layer [place_box $box $transform]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $::kept_layers} {
      lappend found [list "" $layer [place_box $box $transform]]
    }
  }
  return $found
}

proc place_box {box transform} {
  lassign $transform x y orient height
  if {$orient eq "MX"} {
    return [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
  }
  return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
}

# A site suits a master when none of its M1, V1 and M2 shapes comes within
# spacing of a routed shape, and each signal pin without its own M2 can
# take a via up to an M2 track there that is clear of routes and of the
# cell's own M2.
proc site_clear {master x y orient} {
  set placed [placed_shapes $master $x $y $orient]
  set own_m2 {}
  foreach item $placed {
    lassign $item pin layer box
    lassign $box x0 y0 x1 y1
    if {$layer eq "M2"} {
      if {![m2_clear $x0 $y0 $x1 $y1]} {
        return 0
      }
    } elseif {![clear_of_routes $layer [expr {$x0 - $::spacing}] [expr {$y0 - $::spacing}] [expr {$x1 + $::spacing}] [expr {$y1 + $::spacing}]]} {
      return 0
    }
    if {$layer eq "M2"} {
      lappend own_m2 $box
      dict set has_m2 $pin 1
    }
  }
  lassign $::via_m2 vx0 vy0 vx1 vy1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {[info exists has_m2] && [dict exists $has_m2 $pin]} {
      continue
    }
    set reached 0
    foreach item $placed {
      lassign $item name layer box
      if {$name ne $pin || $layer ne "M1" || $reached} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set first [expr {max(0, [lsearch -integer -sorted -bisect $::m2_tracks [expr {$y0 + 9}]])}]
      foreach ty [lrange $::m2_tracks $first [expr {$first + 8}]] {
        if {$ty - 9 < $y0 || $ty + 9 > $y1} {
          continue
        }
        for {set tx [expr {$x0 + 9}]} {$tx <= $x1 - 9} {incr tx 36} {
          if {![m2_clear [expr {$tx + $vx0}] [expr {$ty + $vy0}] [expr {$tx + $vx1}] [expr {$ty + $vy1}]]} {
            continue
          }
          set m2 [list [expr {$tx + $vx0 - $::line_end}] [expr {$ty + $vy0 - $::spacing}] [expr {$tx + $vx1 + $::line_end}] [expr {$ty + $vy1 + $::spacing}]]
          set free 1
          foreach own $own_m2 {
            lassign $own ox0 oy0 ox1 oy1
            lassign $m2 mx0 my0 mx1 my1
            if {$ox0 < $mx1 && $ox1 > $mx0 && $oy0 < $my1 && $oy1 > $my0} {
              set free 0
            }
          }
          if {$free} {
            set reached 1
            break
          }
        }
        if {$reached} {
          break
        }
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# GRID
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set spread [expr {$::env(SPARE_SPREAD_UM) * $dbu}]
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
lassign [spare_grid $block $::env(SPARE_REACH_UM) $::env(SPARE_SPREAD_UM) $cluster_rows] columns pitch vertical grid_points
set points {}
foreach point $grid_points {
  lappend points [list {*}$point grid]
}
puts [format "spare: %d x %d clusters, column pitch %.2f um, rows %.2f um apart" $columns $cluster_rows \
  [expr {$pitch / $dbu}] [expr {2 * $vertical / $dbu}]]

# The top adds a cluster at the centre of each group that the plan names.
proc centre {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "spare: no cell matches $pattern"
  }
  list [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]
}
set reset_points {}
if {$level eq "top"} {
  foreach {group pattern} {ahb_registers u_regs.* ingress_staging u_ingress.* drain_merge u_drain_merge.*} {
    lappend points [concat [centre $pattern] $group]
  }
  foreach group {u_core_sync u_fabric_sync} {
    lappend reset_points [concat [centre u_reset.$group.*] $group]
  }
}

# PLACEMENT
set site_width_dbu $site_width
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare: no master $name"
  }
  return $master
}

set placed_cells {}
set removed_fill {}

# First copies of every type ahead of second ones, each group largest
# first, so that one of each type lies close to the point.
proc first_copies_first {cells} {
  set first {}
  set later {}
  foreach cell $cells {
    if {[regexp {[1-9]$} [lindex $cell 0]]} {
      lappend later $cell
    } else {
      lappend first $cell
    }
  }
  concat [lsort -decreasing -integer -index 3 $first] [lsort -decreasing -integer -index 3 $later]
}

# Partition: each spare, largest first, goes to the nearest clear place in
# a free span near the point.
proc place_in_spans {gx gy cells} {
  set result {}
  foreach cell [first_copies_first $cells] {
    lassign $cell name master_name type width
    set master [master_of $master_name]
    set done 0
    foreach window {4000 8000 16000 32000} {
      set options {}
      set index 0
      foreach span $::spans {
        lassign $span y orient range
        lassign $range x0 x1
        set dy [expr {abs($y + $::row_height / 2 - $gy)}]
        if {$dy <= $window && $x1 - $x0 >= $width && $x1 > $gx - 2 * $window && $x0 < $gx + 2 * $window} {
          for {set x $x0} {$x + $width <= $x1} {incr x $::site_width_dbu} {
            set dx [expr {abs($x + $width / 2 - $gx)}]
            if {$dx <= 2 * $window} {
              lappend options [list [expr {$dx + $dy}] $index $x]
            }
          }
        }
        incr index
      }
      foreach option [lsort -integer -index 0 $options] {
        lassign $option distance index x
        lassign [lindex $::spans $index] y orient range
        lassign $range x0 x1
        if {[site_clear $master $x $y $orient]} {
          lappend result [list $name $master_name $type $x $y $orient]
          set ::spans [lreplace $::spans $index $index \
            [list $y $orient [list $x0 $x] {}] [list $y $orient [list [expr {$x + $width}] $x1] {}]]
          set done 1
          if {[llength $result] == 1} {
            set gx [expr {$x + $width / 2}]
            set gy [expr {$y + $::row_height / 2}]
          }
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "spare: no clear place for $name near [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] um"
    }
  }
  return $result
}

# Subsets of the cells, each holding the first, whose widths add up to a
# given width.
proc exact_sets {cells target {limit 4}} {
  set found {}
  set first [lindex $cells 0]
  exact_search [lrange $cells 1 end] [expr {$target - [lindex $first 3]}] [list $first] found $limit
  return $found
}
proc exact_search {cells target chosen found_name limit} {
  upvar $found_name found
  if {[llength $found] >= $limit || $target < 0} {
    return
  }
  if {$target == 0} {
    lappend found $chosen
    return
  }
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set cell [lindex $cells $index]
    exact_search [lrange $cells [expr {$index + 1}] end] [expr {$target - [lindex $cell 3]}] [concat $chosen [list $cell]] found $limit
  }
}

# Top: the spares fill runs of whole fill cells exactly, largest spare
# first, nearest run first.
proc place_in_fill {gx gy cells} {
  set result {}
  set remaining [lsort -decreasing -integer -index 3 $cells]
  while {[llength $remaining]} {
    if {[llength $result]} {
      lassign [lindex $result 0] name master_name type x y
      set gx [expr {$x + [[master_of $master_name] getWidth] / 2}]
      set gy [expr {$y + $::row_height / 2}]
    }
    set largest [lindex [lindex $remaining 0] 3]
    set total 0
    foreach cell $remaining {
      incr total [lindex $cell 3]
    }
    set done 0
    foreach window {6000 12000 24000} {
      place_in_fill_window $gx $gy $window
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "spare: no run of fill takes [lindex [lindex $remaining 0] 0] near [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] um"
    }
  }
  return $result
}

# One search of place_in_fill within a window around the point; it works
# on the caller's variables.
proc place_in_fill_window {gx gy window} {
  upvar remaining remaining result result done done largest largest total total
  set options {}
  set index 0
  foreach span $::spans {
    lassign $span y orient bounds names
    set dy [expr {abs($y + $::row_height / 2 - $gy)}]
    if {$dy <= $window && [lindex $bounds end] > $gx - 2 * $window && [lindex $bounds 0] < $gx + 2 * $window} {
      set count [llength $bounds]
      for {set i 0} {$i < $count - 1} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          set run [expr {[lindex $bounds $j] - [lindex $bounds $i]}]
          if {$run > $total} {
            break
          }
          if {$run >= $largest} {
            set middle [expr {([lindex $bounds $i] + [lindex $bounds $j]) / 2}]
            lappend options [list [expr {abs($middle - $gx) + $dy}] $index $i $j]
          }
        }
      }
    }
    incr index
  }
  foreach option [lsort -real -index 0 $options] {
    lassign $option distance index i j
    lassign [lindex $::spans $index] y orient bounds names
    set start [lindex $bounds $i]
    set run [expr {[lindex $bounds $j] - $start}]
    foreach set [exact_sets $remaining $run] {
      foreach order [list $set [lreverse $set]] {
        set x $start
        set fits 1
        set trial {}
        foreach cell $order {
          lassign $cell name master_name type width
          if {![site_clear [master_of $master_name] $x $y $orient]} {
            set fits 0
            break
          }
          lappend trial [list $name $master_name $type $x $y $orient]
          incr x $width
        }
        if {$fits} {
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {$done} {
      foreach name [lrange $names $i [expr {$j - 1}]] {
        lappend ::removed_fill $name
      }
      set result [concat $result $trial]
      set taken {}
      foreach cell $trial {
        lappend taken [lindex $cell 0]
      }
      set left {}
      foreach cell $remaining {
        if {[lindex $cell 0] ni $taken} {
          lappend left $cell
        }
      }
      set remaining $left
      set pieces {}
      if {$i > 0} {
        lappend pieces [list $y $orient [lrange $bounds 0 $i] [lrange $names 0 [expr {$i - 1}]]]
      }
      if {$j < [llength $bounds] - 1} {
        lappend pieces [list $y $orient [lrange $bounds $j end] [lrange $names $j end]]
      }
      set ::spans [lreplace $::spans $index $index {*}$pieces]
      break
    }
  }
}

proc cluster_cells {prefix mix} {
  set cells {}
  foreach {type master count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list ${prefix}_$type$copy $master $type [[master_of $master] getWidth]]
    }
  }
  foreach {type master} [list tiehi TIEHIx1_ASAP7_75t_$::gate_vt tielo TIELOx1_ASAP7_75t_$::gate_vt] {
    lappend cells [list ${prefix}_$type $master $type [[master_of $master] getWidth]]
  }
  return $cells
}

set clusters {}
set number 0
foreach point $points {
  lassign $point gx gy group
  lappend clusters [list [format "spare_c%02d" $number] $gx $gy $group $mix]
  incr number
}
set reset_number 0
foreach point $reset_points {
  lassign $point gx gy group
  lappend clusters [list "spare_r$reset_number" $gx $gy $group $reset_mix]
  incr reset_number
}

proc place_cluster {prefix gx gy cluster_mix} {
  set cells [cluster_cells $prefix $cluster_mix]
  if {$::level eq "part"} {
    return [place_in_spans $gx $gy $cells]
  }
  return [place_in_fill $gx $gy $cells]
}

# COVERAGE
# A cluster serves a cell at the largest distance, over the spare types, to
# its nearest member of that type. Centres of the standard cells, and for
# each cluster its members' centres by type.
set cell_x {}
set cell_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set cell_count [llength $cell_x]
set coverage [lrepeat $cell_count 1e12]

proc members_by_type {placed} {
  set members {}
  foreach cell $placed {
    lassign $cell name master_name type x y
    regsub {[0-9]+$} $type {} kind
    if {$kind eq "xnor"} {
      set kind xor
    }
    dict lappend members $kind [list [expr {$x + [[master_of $master_name] getWidth] / 2}] [expr {$y + $::row_height / 2}]]
  }
  return $members
}

proc serve_distance {members x y} {
  set worst 0
  dict for {kind points} $members {
    set nearest 1e12
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
    }
  }
  return $worst
}

# Folds a complete cluster into the coverage of the cells within reach of
# it.
proc cover {members} {
  set xs {}
  dict for {kind points} $members {
    foreach point $points {
      lappend xs [lindex $point 0]
    }
  }
  set low [expr {[tcl::mathfunc::min {*}$xs] - 3 * $::reach}]
  set high [expr {[tcl::mathfunc::max {*}$xs] + 3 * $::reach}]
  for {set index 0} {$index < $::cell_count} {incr index} {
    set x [lindex $::cell_x $index]
    if {$x < $low || $x > $high} {
      continue
    }
    set distance [serve_distance $members $x [lindex $::cell_y $index]]
    if {$distance < [lindex $::coverage $index]} {
      lset ::coverage $index $distance
    }
  }
}

# CLEAR-SITE BOUND
# For each master of the mix, the distance from the worst-placed cell to the
# nearest site where that master would be clear, before any spare goes in.
# No placement of spares can serve every cell closer than the largest of
# these.
set bin_size 4000
set site_bounds {}
foreach {type master_name count} $mix {
  set master [master_of $master_name]
  set width [$master getWidth]
  set bins [dict create]
  foreach span $spans {
    lassign $span y orient bounds
    set x0 [lindex $bounds 0]
    set x1 [lindex $bounds end]
    for {set x $x0} {$x + $width <= $x1} {incr x [expr {2 * $site_width}]} {
      if {[site_clear $master $x $y $orient]} {
        set cx [expr {$x + $width / 2}]
        set cy [expr {$y + $row_height / 2}]
        dict lappend bins "[expr {$cx / $bin_size}],[expr {$cy / $bin_size}]" [list $cx $cy]
      }
    }
  }
  set bound 0
  for {set index 0} {$index < $cell_count} {incr index} {
    set x [lindex $cell_x $index]
    set y [lindex $cell_y $index]
    set bx [expr {$x / $bin_size}]
    set by [expr {$y / $bin_size}]
    set best 1e12
    for {set ring 0} {$ring < 40 && ($ring - 1) * $bin_size < $best} {incr ring} {
      for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
        for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
          if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins "$i,$j"]} {
            continue
          }
          foreach point [dict get $bins "$i,$j"] {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best} {
              set best $distance
            }
          }
        }
      }
    }
    if {$best > $bound} {
      set bound $best
    }
  }
  lappend site_bounds $type [expr {$bound / double($dbu)}]
}
puts "spare: nearest clear site, worst cell, by type (um): $site_bounds"

foreach cluster $clusters {
  lassign $cluster prefix gx gy group cluster_mix
  set placed [place_cluster $prefix $gx $gy $cluster_mix]
  foreach cell $placed {
    lappend placed_cells [concat $prefix $group $gx $gy $cell]
  }
  if {$cluster_mix eq $mix} {
    cover [members_by_type $placed]
  }
}
set grid_worst [tcl::mathfunc::max {*}$coverage]
puts [format "spare: grid clusters serve every cell within %.2f um" [expr {$grid_worst / double($dbu)}]]

# REPAIR CLUSTERS
# Where a dense region leaves cells beyond the reach, a further cluster is
# tried at the worst cell, and kept only if it brings that cell at least a
# micron closer. Cells around a spot that no cluster helps are not tried
# again.
set repair_limit [expr {int(ceil($::env(SPARE_REPAIR_SHARE) * [llength $points]))}]
set repairs 0
set tried [lrepeat $cell_count 0]
while {$repairs < $repair_limit} {
  set worst -1
  set worst_index -1
  for {set index 0} {$index < $cell_count} {incr index} {
    if {![lindex $tried $index] && [lindex $coverage $index] > $worst} {
      set worst [lindex $coverage $index]
      set worst_index $index
    }
  }
  if {$worst <= $reach} {
    break
  }
  set wx [lindex $cell_x $worst_index]
  set wy [lindex $cell_y $worst_index]
  set prefix [format "spare_c%02d" $number]
  set saved_spans $spans
  set saved_fill $removed_fill
  if {[catch {place_cluster $prefix $wx $wy $mix} placed] || \
      [serve_distance [members_by_type $placed] $wx $wy] > $worst - 1000} {
    set spans $saved_spans
    set removed_fill $saved_fill
    for {set index 0} {$index < $cell_count} {incr index} {
      if {abs([lindex $cell_x $index] - $wx) + abs([lindex $cell_y $index] - $wy) <= 3000} {
        lset tried $index 1
      }
    }
    continue
  }
  foreach cell $placed {
    lappend placed_cells [concat $prefix repair $wx $wy $cell]
  }
  lappend clusters [list $prefix $wx $wy repair $mix]
  cover [members_by_type $placed]
  incr number
  incr repairs
}
set final_worst [tcl::mathfunc::max {*}$coverage]
set beyond 0
foreach distance $coverage {
  if {$distance > $reach} {
    incr beyond
  }
}
puts [format "spare: %d repair clusters; every cell within %.2f um, %d cells beyond %.1f um" \
  $repairs [expr {$final_worst / double($dbu)}] $beyond [expr {$reach / double($dbu)}]]
puts "spare: [llength $clusters] clusters, [llength $placed_cells] spares placed, [llength $removed_fill] fill cells to take out"

# EDIT
# Nets keep their wires; the router sees only the tie nets as new.
proc wire_signatures {} {
  set signatures {}
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set text {}
    while {[$iterator next $shape]} {
      append text [$shape xMin] , [$shape yMin] , [$shape xMax] , [$shape yMax] ";"
    }
    dict set signatures [$net getName] "[string length $text]:[zlib crc32 $text]"
  }
  return $signatures
}
set before [wire_signatures]

foreach name $removed_fill {
  odb::dbInst_destroy [$block findInst $name]
}

set tie_nets {}
set spare_insts {}
foreach cell $placed_cells {
  lassign $cell prefix group gx gy name master_name type x y orient
  set inst [odb::dbInst_create $block [master_of $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
  dict set cluster_of $name $prefix
}
foreach inst $spare_insts {
  set name [$inst getName]
  set prefix [dict get $cluster_of $name]
  set type [string range $name [expr {[string length $prefix] + 1}] end]
  regsub {[0-9]+$} $type {} type
  if {$type in {tiehi tielo}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set tie [tie_level $type [$mterm getName]]
    set net_name ${prefix}_$tie
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend tie_nets $net_name
      set driver [$block findInst ${prefix}_tie$tie]
      [$driver findITerm [expr {$tie eq "hi" ? "H" : "L"}]] connect $net
    }
    $iterm connect $net
  }
}
global_connect
check_placement -verbose

# HELD WIRES
# The router moves wires of finished nets beside new pins. Every net but
# the nets to route is therefore made special for the route, with its shapes
# copied as special wires that the router keeps clear of, and handed back
# afterwards with its own wire untouched.
proc hold_nets {routed} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed || [$net getWire] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $net setSpecial
    lappend held [list $net $swire]
  }
  puts "spare: [llength $held] nets held for the route"
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
  }
}

# ROUTE
# The router counts every held copy against its own net's wire as a cut
# short, and stops after a few rounds. A tie cell that abuts a spare tied to
# the other level can leave the two tie nets of a cluster too close on M2.
# Where only such a pair of tie nets is left with violations, the cluster's
# two tie cells, which have the same size, swap places and both nets are
# routed again alone, once. The check after the hand-back is
# the one that counts.
set routed $tie_nets
for {set attempt 1} {1} {incr attempt} {
  set held [hold_nets $routed]
  global_route
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  release_nets $held
  detailed_route -check_only -output_drc $report_dir/spare_drc_$attempt.rpt
  set channel [open $report_dir/spare_drc_$attempt.rpt]
  set sources [regexp -all -inline -line {net:(\S+)} [read $channel]]
  close $channel
  set offenders {}
  foreach {match name} $sources {
    if {$name ni $offenders} {
      lappend offenders $name
    }
  }
  if {![llength $offenders] || $attempt == 2} {
    break
  }
  set pairs {}
  foreach name $offenders {
    if {![regexp {^(.*)_(hi|lo)$} $name -> prefix] || "${prefix}_hi" ni $offenders || "${prefix}_lo" ni $offenders} {
      set pairs {}
      break
    }
    if {$prefix ni $pairs} {
      lappend pairs $prefix
    }
  }
  if {![llength $pairs]} {
    break
  }
  puts "spare: route $attempt leaves violations between the tie nets of $pairs, tie cells swapped"
  set routed {}
  foreach prefix $pairs {
    set high [$block findInst ${prefix}_tiehi]
    set low [$block findInst ${prefix}_tielo]
    set high_place [list [$high getOrient] {*}[$high getLocation]]
    set low_place [list [$low getOrient] {*}[$low getLocation]]
    foreach {inst place} [list $high $low_place $low $high_place] {
      lassign $place orient x y
      $inst setOrient $orient
      $inst setLocation $x $y
      set name [$inst getName]
      set placed_cells [lmap cell $placed_cells {
        expr {[lindex $cell 4] eq $name ? [lreplace $cell 7 9 $x $y $orient] : $cell}
      }]
    }
    foreach name [list ${prefix}_hi ${prefix}_lo] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
      lappend routed $name
    }
  }
}

# Every net of the routed database keeps its wire exactly.
set after [wire_signatures]
set moved {}
dict for {name signature} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
    lappend moved $name
  }
}

# REPORT
set out [open $report_dir/spare.txt w]
puts $out [format "grid %d x %d, column pitch %.3f um, cluster rows %.3f um apart, reach %.1f um, spread allowance %.1f um" \
  $columns $cluster_rows [expr {$pitch / $dbu}] [expr {2 * $vertical / $dbu}] [expr {$reach / $dbu}] [expr {$spread / $dbu}]]
set area 0.0
foreach cell $placed_cells {
  lassign $cell prefix group gx gy name master_name type x y orient
  set master [master_of $master_name]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  puts $out [format "cell %s %s %s %.3f %.3f %s point %.3f %.3f" $name $master_name $group \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
}
foreach name $removed_fill {
  puts $out "fill_removed $name"
}
foreach name $tie_nets {
  puts $out "tie_net $name"
}
foreach name $moved {
  puts $out "rerouted $name"
}
foreach {type bound} $site_bounds {
  puts $out [format "clear_site_bound %s %.2f" $type $bound]
}
puts $out [format "coverage grid %.2f final %.2f beyond %d repairs %d" [expr {$grid_worst / double($dbu)}] \
  [expr {$final_worst / double($dbu)}] $beyond $repairs]
puts $out [format "summary clusters %d spares %d area_um2 %.3f tie_nets %d fill_removed %d rerouted %d" \
  [llength $clusters] [llength $placed_cells] $area [llength $tie_nets] [llength $removed_fill] [llength $moved]]
close $out
puts [format "spare: %d spares, %.3f um2, %d tie nets, %d fill cells taken out, %d other nets rerouted" \
  [llength $placed_cells] $area [llength $tie_nets] [llength $removed_fill] [llength $moved]]

# CHECKS
# A router violation, an unrouted net, an open supply pin or a net of the
# routed database with a new wire stops the stage before it saves.
routed_checks $report_dir
if {[llength $moved]} {
  write_db $::build_dir/spare_rejected.odb
  error "spare: [llength $moved] nets of the routed database were routed again, first [lrange $moved 0 4]"
}
save_stage spare
