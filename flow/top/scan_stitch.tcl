source [file join [file dirname [info script]] .. common.tcl]
open_stage global_place
source $::build_dir/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set partition_names [dict keys $tap_regions]

# Chains 0 to 63 shift on clk. Chain c passes through chain (c mod 16) of
# partition c / 16, in the order nw, sw, ne, se. Chain 64 shifts on hclk.
set core_chains 64
set partition_chains 16

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The port whose clock reaches a register, through buffers and clock gates.
proc clock_source {pin} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The net on an output pin, made if the pin drives nothing yet.
proc output_net {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $pin connect $net
  }
  return $net
}

proc unused {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# An AND gate that passes a chain into a partition only while scan_en is
# high. The partition's scan inputs then stay low in functional operation,
# as the RTL ties them, so the netlist keeps the RTL's function there.
proc scan_gate {chain pin net} {
  set gate [odb::dbInst_create $::block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_in_gate_$chain]
  [$gate findITerm A] connect $::scan_enable
  [$gate findITerm B] connect $net
  set gated [odb::dbNet_create $::block scan_in_gated_$chain]
  [$gate findITerm Y] connect $gated
  lassign [centre [$pin getBBox]] x y
  lassign $::spine low high
  set y [expr {min(max($y, round($low * $::dbu)), round(($high - 1.0) * $::dbu))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gated
}

proc join_to {pin net} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# REGISTERS BY DOMAIN
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk hclk}} {
    error "scan_stitch.tcl: no clock port found for [$inst getName]"
  }
  dict lappend flops $source $inst
}

# HEADS AND TAILS
# Each chain starts and ends on the free register of its domain nearest to
# its own scan pins at the west edge. Registers more than 22 um from the edge
# are passed over, because legalization moved one by 5 um and the ends must
# stay within 30 um of the pins, and so is every synchronizer's first stage.
set end_reach [expr {[[$block getDieArea] xMin] + round(22.0 * $dbu)}]
set used {}
set heads {}
set tails {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set domain [expr {$chain < $core_chains ? "clk" : "hclk"}]
  foreach {end port} [list heads scan_in tails scan_out] {
    set pin [centre [[$block findBTerm "$port\[$chain\]"] getBBox]]
    set best ""
    foreach inst [dict get $flops $domain] {
      if {[dict exists $used $inst]} {
        continue
      }
      if {[lindex [$inst getLocation] 0] > $end_reach || [string match *.stage1* [$inst getName]]} {
        continue
      }
      set gap [distance $pin [$inst getLocation]]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      error "scan_stitch.tcl: too few $domain registers for chain $chain"
    }
    dict set used $best 1
    dict set $end $chain $best
  }
}

# BODIES
# The other clk registers are split into four equal groups, west and east
# halves by x and then north and south by y, one group for each partition.
# A group's registers, in x order, are dealt to its 16 chains in turn; each
# chain takes every other one on the way east and the rest on the way back,
# so no hop runs far.
set free {}
foreach inst [dict get $flops clk] {
  if {![dict exists $used $inst]} {
    lassign [$inst getLocation] x y
    lappend free [list $x $y $inst]
  }
}
set free [lsort -integer -index 0 $free]
set middle [expr {[llength $free] / 2}]
set groups {}
foreach half [list [lrange $free 0 [expr {$middle - 1}]] [lrange $free $middle end]] names [list {u_part_sw u_part_nw} {u_part_se u_part_ne}] {
  set half [lsort -integer -index 1 $half]
  set split [expr {[llength $half] / 2}]
  foreach part [list [lrange $half 0 [expr {$split - 1}]] [lrange $half $split end]] name $names {
    foreach entry $part {
      dict lappend groups [lsearch -inline -glob $partition_names *$name] [list [lindex $entry 0] [lindex $entry 2]]
    }
  }
}

proc by_x {entries} {
  lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }
}

set bodies {}
foreach name $partition_names {
  set group [expr {[dict exists $groups $name] ? [by_x [dict get $groups $name]] : {}}]
  set first [expr {[lsearch -exact $partition_names $name] * $partition_chains}]
  for {set index 0} {$index < [llength $group]} {incr index} {
    dict lappend bodies [expr {$first + $index % $partition_chains}] [lindex $group $index]
  }
}
set fabric_body {}
foreach inst [dict get $flops hclk] {
  if {![dict exists $used $inst]} {
    lappend fabric_body [list [lindex [$inst getLocation] 0] $inst]
  }
}
dict set bodies $core_chains [by_x $fabric_body]

# STITCH
# An element is {input-pin output-pin}: SI and QN of a register, or the scan
# pins of a partition chain. QN makes every chain invert at each register.
set report [open $::build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set body [expr {[dict exists $bodies $chain] ? [dict get $bodies $chain] : {}}]
  set outward {}
  set inward {}
  for {set index 0} {$index < [llength $body]} {incr index} {
    if {$index % 2 == 0} {
      lappend outward [lindex $body $index]
    } else {
      set inward [linsert $inward 0 [lindex $body $index]]
    }
  }
  set elements {}
  foreach inst [concat [list [dict get $heads $chain]] $outward] {
    lappend elements [list [$inst findITerm SI] [$inst findITerm QN] [$inst getName]]
  }
  if {$chain < $core_chains} {
    set partition [$block findInst [lindex $partition_names [expr {$chain / $partition_chains}]]]
    set bit [expr {$chain % $partition_chains}]
    lappend elements [list [$partition findITerm "scan_in\[$bit\]"] [$partition findITerm "scan_out\[$bit\]"] "[$partition getName]/scan $bit"]
  }
  foreach inst [concat $inward [list [dict get $tails $chain]]] {
    lappend elements [list [$inst findITerm SI] [$inst findITerm QN] [$inst getName]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set link 0
  foreach element $elements {
    lassign $element input output label
    if {[[[$input getInst] getMaster] isBlock]} {
      set net [scan_gate $chain $input $net]
    }
    join_to $input $net
    set net [output_net $output scan_chain${chain}_[incr link]]
  }

  # The chain's end reaches its pin only while scan_en is high.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach driver [$out_net getITerms] {
    if {[$driver getIoType] eq "OUTPUT"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[[$tie getMaster] getName] in {TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_SL} && [unused $tie]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $net
  [$gate findITerm Y] connect $out_net
  lassign [[dict get $tails $chain] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts $report "chain $chain: [llength $elements] elements, [expr {[llength $elements] - ($chain < $core_chains)}] top registers"
  foreach element $elements {
    puts $report "  [lindex $element 2]"
  }
}
close $report

puts "scan stitch: [llength [dict get $flops clk]] clk and [llength [dict get $flops hclk]] hclk registers in [expr {$core_chains + 1}] chains"
save_stage scan_stitch
