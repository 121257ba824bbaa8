source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. eco checks.tcl]
set report_dir $::build_dir/reports
file mkdir $report_dir

# DATABASE
# Both corners as in the level's flow, timed in the functional mode that
# sign-off reads, with the level's own extraction read for each corner.
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
define_corners slow fast
foreach corner {slow fast} {
  set key [string toupper $corner]
  foreach lib [concat $::env(${key}_LIBS) $::env(${key}_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TRIAL_FROM)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
apply_settings
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(TRIAL_SPEF)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# FREE SPARES
# Inverters whose input and flops whose clock still sit on their cluster's
# tie net. A spare that an earlier fix took is left alone.
set inverters {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_(inv|sdfh)[0-9]+$} [$inst getName] -> cluster type]} {
    continue
  }
  set pin [$inst findITerm [expr {$type eq "inv" ? "A" : "CLK"}]]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ni [list ${cluster}_hi ${cluster}_lo]} {
    continue
  }
  if {$type eq "inv"} {
    dict lappend inverters $cluster $inst
  } else {
    lappend spare_flops $inst
  }
}
puts "trial: [dict size $inverters] clusters with free inverters, [llength $spare_flops] free spare flops"

# Clusters from the core's centre outwards, each with its inverter pair.
# A top cluster holds one inverter, so its pair takes the nearest free
# inverter of another cluster.
set core [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set order {}
dict for {cluster insts} $inverters {
  lappend order [list [distance [centre [lindex $insts 0]] $core_centre] $cluster]
}
set order [lsort -integer -index 0 $order]

proc inverter_pair {cluster} {
  set own [lsort -command compare_names [dict get $::inverters $cluster]]
  if {[llength $own] >= 2} {
    return [lrange $own 0 1]
  }
  set first [lindex $own 0]
  set best ""
  set best_distance 0
  dict for {other insts} $::inverters {
    if {$other eq $cluster} {
      continue
    }
    foreach inst $insts {
      set gap [distance [centre $first] [centre $inst]]
      if {$best eq "" || $gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
  }
  return [list $first $best]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# LIVE NET
# A flop's D pin near the pair, whose net has one standard-cell driver and
# whose endpoint keeps the setup and hold margins. The shortest detour
# through both inverters wins.
set radius [expr {$::env(TRIAL_RADIUS_UM) * $dbu}]
set setup_margin $::env(TRIAL_SETUP_MARGIN_PS)
set hold_margin $::env(TRIAL_HOLD_MARGIN_PS)

proc single_driver {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return ""
  }
  if {[string match spare_* [$net getName]]} {
    return ""
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      lappend drivers [$pin getInst]
    }
  }
  if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getType] ne "CORE"} {
    return ""
  }
  return [lindex $drivers 0]
}

# Only a path from a register on the same clock will do. A D pin fed from
# a port or across clocks, such as a synchronizer's first stage, would put
# the pair where the crossing check forbids logic.
proc same_clock_register {sta_pin} {
  set path [lindex [find_timing_paths -path_delay max -to $sta_pin] 0]
  if {$path eq ""} {
    return 0
  }
  set start [get_property $path startpoint]
  if {[catch {get_property [get_property $start instance] ref_name} master] || ![regexp {^(SDF|DFF)} $master]} {
    return 0
  }
  expr {[get_name [get_property $path startpoint_clock]] eq [get_name [get_property $path endpoint_clock]]}
}

set choice {}
foreach entry $order {
  set cluster [lindex $entry 1]
  lassign [inverter_pair $cluster] first second
  if {$second eq ""} {
    continue
  }
  set first_xy [centre $first]
  set second_xy [centre $second]
  set middle [list [expr {([lindex $first_xy 0] + [lindex $second_xy 0]) / 2}] [expr {([lindex $first_xy 1] + [lindex $second_xy 1]) / 2}]]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set load_xy [centre $inst]
    if {[distance $load_xy $middle] > $radius} {
      continue
    }
    set pin [$inst findITerm D]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set driver [single_driver [$pin getNet]]
    if {$driver eq ""} {
      continue
    }
    set driver_xy [centre $driver]
    # The inverter nearer the driver goes first.
    set between [distance $first_xy $second_xy]
    set forward [expr {[distance $driver_xy $first_xy] + $between + [distance $second_xy $load_xy]}]
    set backward [expr {[distance $driver_xy $second_xy] + $between + [distance $first_xy $load_xy]}]
    if {$forward <= $backward} {
      set pair [list $first $second]
      set detour [expr {$forward - [distance $driver_xy $load_xy]}]
    } else {
      set pair [list $second $first]
      set detour [expr {$backward - [distance $driver_xy $load_xy]}]
    }
    lappend candidates [list $detour $pin $pair]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate detour pin pair
    set name "[[$pin getInst] getName]/D"
    set sta_pin [get_pins $name]
    set setup [get_property $sta_pin slack_max]
    set hold [get_property $sta_pin slack_min]
    if {$setup >= $setup_margin && $hold >= $hold_margin && [same_clock_register $sta_pin]} {
      set choice [list $cluster $pin $pair $detour]
      break
    }
  }
  if {[llength $choice]} {
    break
  }
}
if {![llength $choice]} {
  error "trial: no flop input within $::env(TRIAL_RADIUS_UM) um of a spare inverter pair keeps $setup_margin ps of setup and $hold_margin ps of hold"
}
lassign $choice cluster load_pin pair detour
lassign $pair first second
set load_name "[[$load_pin getInst] getName]/[[$load_pin getMTerm] getName]"
set live_net [$load_pin getNet]
set live_name [$live_net getName]
set driver [single_driver $live_net]
puts "trial: $live_name from [$driver getName] to $load_name through [$first getName] and [$second getName], detour [microns $detour] um"

# SPARE FLOP AND LEAF
# The free spare flop nearest the first inverter, and the clock net nearest
# to it that drives flop clock pins.
set inverter_xy [centre $first]
set spare_flop ""
foreach inst $spare_flops {
  if {$spare_flop eq "" || [distance [centre $inst] $inverter_xy] < [distance [centre $spare_flop] $inverter_xy]} {
    set spare_flop $inst
  }
}
if {$spare_flop eq ""} {
  error "trial: no free spare flop"
}
set flop_xy [centre $spare_flop]

proc leaf_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getName] eq "CLK" && [is_flop $inst]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

set leaf ""
set leaf_distance 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [leaf_sinks $net] {
    if {[string match spare_* [[$pin getInst] getName]]} {
      continue
    }
    set gap [distance [centre [$pin getInst]] $flop_xy]
    if {$leaf eq "" || $gap < $leaf_distance} {
      set leaf $net
      set leaf_distance $gap
    }
  }
}
if {$leaf eq ""} {
  error "trial: no leaf clock net"
}
set leaf_name [$leaf getName]
set leaf_driver ""
foreach pin [$leaf getITerms] {
  if {[$pin getIoType] eq "OUTPUT"} {
    set leaf_driver "[[$pin getInst] getName] ([[[$pin getInst] getMaster] getName])"
  }
}
puts "trial: [$spare_flop getName] joins $leaf_name, driven by $leaf_driver, its nearest sink [microns $leaf_distance] um away"

# FIGURES
# Rising clock arrival at every flop on the leaf, late (SS) and early (FF);
# the worst hold at FF and setup at SS over the data pins of the leaf's
# working flops; and the edited path at both corners.
proc sta_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# One path a group comes back, so the worst is taken over the groups.
proc path_slack {corner delay pins} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $delay -to $pins] {
    set slack [expr {[get_property $path slack] * 1.0}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc leaf_data_pins {} {
  set names {}
  foreach pin [leaf_sinks $::leaf] {
    set inst [$pin getInst]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    foreach data [$inst getITerms] {
      if {[$data getIoType] eq "INPUT" && [[$data getMTerm] getName] ne "CLK" && [$data getNet] ne "NULL"} {
        lappend names [sta_name $data]
      }
    }
  }
  get_pins $names
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc measure {} {
  set late {}
  set early {}
  set late_working {}
  set early_working {}
  foreach pin [leaf_sinks $::leaf] {
    set sta_pin [get_pins [sta_name $pin]]
    set arrival_late [get_property $sta_pin arrival_max_rise]
    set arrival_early [get_property $sta_pin arrival_min_rise]
    lappend late $arrival_late
    lappend early $arrival_early
    if {![string match spare_* [[$pin getInst] getName]]} {
      lappend late_working $arrival_late
      lappend early_working $arrival_early
    }
  }
  set data_pins [leaf_data_pins]
  dict set figures sinks [llength $late]
  dict set figures skew_late [spread $late]
  dict set figures skew_early [spread $early]
  dict set figures skew_late_working [spread $late_working]
  dict set figures skew_early_working [spread $early_working]
  dict set figures latency_late [tcl::mathfunc::max {*}$late]
  dict set figures latency_early [tcl::mathfunc::min {*}$early]
  dict set figures leaf_hold_fast [path_slack fast min $data_pins]
  dict set figures leaf_setup_slow [path_slack slow max $data_pins]
  set load [get_pins $::load_name]
  dict set figures path_setup_slow [path_slack slow max $load]
  dict set figures path_hold_fast [path_slack fast min $load]
  dict set figures path_setup_fast [path_slack fast max $load]
  dict set figures path_hold_slow [path_slack slow min $load]
  dict set figures worst_setup_slow [sta::worst_slack -max -corner slow]
  dict set figures worst_hold_fast [sta::worst_slack -min -corner fast]
  return $figures
}

proc report_paths {file} {
  set load [get_pins $::load_name]
  report_checks -corner slow -path_delay max -to $load -fields {cap slew} -digits 1 >> $file
  report_checks -corner fast -path_delay min -to $load -fields {cap slew} -digits 1 >> $file
  report_checks -corner fast -path_delay min -to [leaf_data_pins] -digits 1 >> $file
  report_clock_skew -corner fast -hold -digits 1 >> $file
}

set before [measure]
set paths_file $report_dir/trial_paths.txt
set channel [open $paths_file w]
puts $channel "BEFORE"
close $channel
report_paths $paths_file

# EDIT
# Every signal net's wire and every instance's master and place, for the
# comparison after the route.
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

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set wires_before [wire_signatures]
set cells_before [cell_places]

# The pair's inputs come off their tie nets first.
set changed [list $live_name $leaf_name]
foreach inst $pair {
  set input [$inst findITerm A]
  lappend changed [[$input getNet] getName]
  $input disconnect
}
$load_pin disconnect
[$first findITerm A] connect $live_net
set inverted [odb::dbNet_create $block spare_trial_inverted]
[$first findITerm Y] connect $inverted
[$second findITerm A] connect $inverted
set restored [odb::dbNet_create $block spare_trial_restored]
[$second findITerm Y] connect $restored
$load_pin connect $restored
lappend changed [$inverted getName] [$restored getName]

set clock_pin [$spare_flop findITerm CLK]
lappend changed [[$clock_pin getNet] getName]
$clock_pin disconnect
$clock_pin connect $leaf
set changed [lsort -unique $changed]

foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trial: nets to route: [join $changed {, }]"

# HELD WIRES
# As in the spare stage, every other routed net is made special for the
# route, with its shapes copied as special wires, so that the router cannot
# move it, and is handed back afterwards.
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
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
puts "trial: [llength $held] nets held for the route"

# ROUTE
# The router would cure an antenna with a diode or a repeater, which a
# metal-only fix cannot add, so it is held to metal bridges.
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -bridge_antennas -verbose 1

foreach item $held {
  lassign $item net swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
}

# CHECKS
# Router DRC, nets without wire, wiring faults and placement stop the run,
# as do a cell added, moved, resized or removed and a wire of another net
# that changed. An antenna violation is reported and left to sign-off.
set violations [routed_checks $report_dir]

set cells_after [cell_places]
set cell_changes {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $place} {
    lappend cell_changes $name
  }
}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    lappend cell_changes $name
  }
}

set wires_after [wire_signatures]
set moved {}
dict for {name signature} $wires_before {
  if {$name in $changed} {
    continue
  }
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $signature} {
    lappend moved $name
  }
}

set antennas [check_antennas -report_file $report_dir/trial_antenna.rpt]

set layers {}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  set used {}
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        lappend used [[$shape getTechLayer] getName]
      }
    }
  }
  dict set layers $name [lsort -unique $used]
}

if {[llength $cell_changes] || [llength $moved]} {
  write_db $::build_dir/trial_rejected.odb
  error "trial: [llength $cell_changes] cells changed (first [lrange $cell_changes 0 4]), [llength $moved] other nets with a new wire (first [lrange $moved 0 4])"
}

# OUTPUTS
# Written ahead of extraction, which drops the router's patches. The
# partition's netlist leaves out its fill, as its final stage writes it.
save_stage final
write_def $::build_dir/final.def
if {$level eq "part"} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $fillers] $::build_dir/final.v
} else {
  write_verilog $::build_dir/final.v
}
set spef $::build_dir/final.spef
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $spef
read_extraction $spef

set after [measure]
set channel [open $paths_file a]
puts $channel "AFTER"
close $channel
report_paths $paths_file

# REPORT
set out [open $report_dir/trial.txt w]
puts $out "start: $::env(TRIAL_FROM)"
puts $out "live net: $live_name, driver [$driver getName] ([[$driver getMaster] getName]), load $load_name"
puts $out "inverter pair: [$first getName] then [$second getName], detour [microns $detour] um"
puts $out "spare flop: [$spare_flop getName] ([[$spare_flop getMaster] getName]) from its tie net to $leaf_name"
puts $out "leaf driver: $leaf_driver, nearest sink [microns $leaf_distance] um from the spare flop"
puts $out "nets routed: [llength $changed]"
foreach name $changed {
  puts $out "  $name on [join [dict get $layers $name] {, }]"
}
puts $out "router violations: $violations; nets without wire: 0; wiring faults: 0; placement legal"
puts $out "cells added, removed, moved or resized: [llength $cell_changes]"
puts $out "other nets with a new wire: [llength $moved] of [expr {[dict size $wires_before] - [llength $changed]}]"
puts $out "antenna violations: $antennas"
puts $out "figures in ps, before and after, func mode:"
foreach {key label} {
  sinks             "flops on the leaf"
  latency_late      "leaf latency, latest (SS late)"
  latency_early     "leaf latency, earliest (FF early)"
  skew_late         "leaf skew, every flop (SS late)"
  skew_early        "leaf skew, every flop (FF early)"
  skew_late_working "leaf skew, working flops (SS late)"
  skew_early_working "leaf skew, working flops (FF early)"
  leaf_hold_fast    "worst hold at the leaf's flops (FF)"
  leaf_setup_slow   "worst setup at the leaf's flops (SS)"
  path_setup_slow   "edited path setup (SS)"
  path_hold_fast    "edited path hold (FF)"
  path_setup_fast   "edited path setup (FF)"
  path_hold_slow    "edited path hold (SS)"
  worst_setup_slow  "level's worst setup (SS)"
  worst_hold_fast   "level's worst hold (FF)"
} {
  set row [format "  %-38s" $label]
  foreach figures [list $before $after] {
    set value [dict get $figures $key]
    if {$value eq ""} {
      append row [format " %8s" none]
    } elseif {$key eq "sinks"} {
      append row [format " %8d" $value]
    } else {
      append row [format " %8.1f" $value]
    }
  }
  puts $out $row
}
close $out
puts [read [set channel [open $report_dir/trial.txt]]]
close $channel
