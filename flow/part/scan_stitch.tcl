source [file join [file dirname [info script]] .. common.tcl]
open_stage global_place

set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The RTL ties scan_out low, through tie cells and buffers. Those drivers go,
# and the port is moved onto the net of the chain's last flop.
proc connect_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  foreach iterm [$old_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    set constant [string match TIE* $master_name]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [is_constant [$input getNet]]} {
        set constant 1
      }
    }
    if {!$constant} {
      error "scan_stitch.tcl: $name is driven by [$driver getName] ($master_name), not by a constant"
    }
    odb::dbInst_destroy $driver
  }
  $bterm connect $net
  odb::dbNet_destroy $old_net
}

# CHAINS
# The flops are cut into as many strips as there are chains, west to east,
# with equal counts, so chain 0 takes the westmost strip and meets scan_in[0]
# at the west end of the pin field. Inside its strip a chain climbs the half
# nearer the pin field and comes down the other, so both of its ends are at
# the spine edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  if {$chain < $chain_count / 2} {
    set near [lrange $strip $middle end]
    set far [lrange $strip 0 [expr {$middle - 1}]]
  } else {
    set near [lrange $strip 0 [expr {$middle - 1}]]
    set far [lrange $strip $middle end]
  }
  set order [concat [lsort -integer -index 2 $near] [lsort -integer -decreasing -index 2 $far]]

  set net [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  connect_scan_out $block "scan_out\[$chain\]" $net
  puts "Chain $chain: [llength $order] flops"
}

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

save_stage scan_stitch
