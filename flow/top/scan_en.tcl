source $::build_dir/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]

proc to_dbu {microns} {
  expr {round($microns * $::dbu)}
}

# A buffer at x, y (database units) driving a new net.
proc tree_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::tree_nets $output
  lappend ::tree_buffers $inst
  return $output
}

# Splits a list of {x y item} into groups of at most size entries and at
# most span across (width plus height, database units). Each cut runs
# across the longer side of the box.
proc split_groups {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_groups [lrange $sorted $cut end] $size $span]
}

proc centroid {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# LOADS
# Every load of scan_en, found through the buffers that timing-driven
# placement has just put in. Only scan flops, clock gates, the AND gates on
# the chains and the partitions may hang on it.
set loads {}
set old_buffers {}
set queue [list $port_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend old_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDFH|ICG|AND2)} $master] || [[$inst getMaster] isBlock]} {
      lappend loads $pin
    } else {
      error "scan_en.tcl: unexpected load [$inst getName] ($master) on scan_en"
    }
  }
}

# OLD BUFFERS
foreach pin $loads {
  $pin disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $loads] loads, [llength $old_buffers] buffers from placement removed"

# GROUPS
# Loads are grouped by place, up to 32 within 30 um to a leaf buffer, and
# the leaves up to 12 to a branch buffer. Each buffer stands at the
# centroid of what it drives.
set points {}
foreach pin $loads {
  set box [$pin getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}
set leaves {}
foreach group [split_groups $points 32 [to_dbu 30.0]] {
  lappend leaves [list {*}[centroid $group] $group]
}
set branches {}
foreach group [split_groups $leaves 12 [to_dbu 200.0]] {
  lappend branches [list {*}[centroid $group] $group]
}

# TRUNK
# The trunk starts at the west pin, which it buffers, and runs east along
# the middle of the spine with a repeater every 60 um, the clock trunk's
# spacing. Each branch hangs on the last repeater west of it.
lassign $spine spine_low spine_high
set trunk_y [to_dbu [expr {($spine_low + $spine_high) / 2}]]
set trunk_step [to_dbu 60.0]
set trunk_start [to_dbu 2.0]
set east [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 0}]]
set trunk_count [expr {($east - $trunk_start) / $trunk_step + 1}]
set port_box [[$block findBTerm scan_en] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set tree_nets [list $port_net]
set tree_buffers {}
set trunk_nets {}
set net $port_net

# ROOT DELAY
# Flat timing counts the enable's early budget from the mean clock arrival
# over both levels, which lies about 17 ps before the top's own reference
# register at FF, so hold at the SE pins reads that much worse flat than on
# the top alone. SCAN_EN_ROOT_BUFFERS slow buffers between the port and the
# trunk make up for it; make enable-top-alone holds the result to its
# target.
set root_buffers [expr {[info exists ::env(SCAN_EN_ROOT_BUFFERS)] ? $::env(SCAN_EN_ROOT_BUFFERS) : 0}]
for {set index 0} {$index < $root_buffers} {incr index} {
  set net [tree_buffer BUFx2_ASAP7_75t_R scan_en_root_$index $trunk_start $port_y $net]
}

for {set index 0} {$index < $trunk_count} {incr index} {
  set y [expr {$index == 0 ? $port_y : $trunk_y}]
  set net [tree_buffer BUFx12f_ASAP7_75t_R scan_en_trunk_$index [expr {$trunk_start + $index * $trunk_step}] $y $net]
  lappend trunk_nets $net
}

# BRANCHES AND LEAVES
set leaf_index 0
set branch_index 0
foreach branch $branches {
  lassign $branch x y group
  set tap [expr {min($trunk_count - 1, max(0, ($x - $trunk_start) / $trunk_step))}]
  set branch_net [tree_buffer BUFx8_ASAP7_75t_R scan_en_branch_$branch_index $x $y [lindex $trunk_nets $tap]]
  incr branch_index
  foreach leaf $group {
    lassign $leaf x y members
    set leaf_net [tree_buffer BUFx6f_ASAP7_75t_R scan_en_leaf_$leaf_index $x $y $branch_net]
    incr leaf_index
    foreach member $members {
      [lindex $member 2] connect $leaf_net
    }
  }
}

# KEEP
# Left free, repair rebuilds the net as chains of small buffers up to 47
# deep. The tree is marked dont_touch, and the final stage checks its slew
# and hold instead.
foreach object [concat $tree_nets $tree_buffers] {
  $object setDoNotTouch 1
}

# REPORT
set out [open $::build_dir/reports/scan_en_tree.txt w]
puts $out "loads [llength $loads], buffers from placement removed [llength $old_buffers]"
puts $out "root buffers $root_buffers, trunk $trunk_count, branches [llength $branches], leaves [llength $leaves]"
close $out
puts "scan_en: trunk $trunk_count, branches [llength $branches], leaves [llength $leaves]"
