source [file join [file dirname [info script]] .. flow top corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
set report_dir $::build_dir/reports
file mkdir $report_dir

# SETTINGS
# The smallest buffer that the flow may use, in the slowest threshold, gives
# the most delay a cell. Four of them are the most that the stage will add.
set buffer_master BUFx2_ASAP7_75t_R
set max_buffers 4
set margin $::env(HOLD_MARGIN)

# FROZEN SLACK
# The flat session's line: RESULT enable_fast_hold_wns_ps VALUE ...
set frozen_slack ""
set channel [open $::env(FROZEN_ENABLE)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^RESULT enable_fast_hold_wns_ps (-?[0-9.]+) } $line -> value]} {
    set frozen_slack $value
  }
}
close $channel
if {$frozen_slack eq ""} {
  error "eco: no enable_fast_hold_wns_ps line in $::env(FROZEN_ENABLE)"
}
set needed [expr {$margin - $frozen_slack}]
puts [format "eco: frozen top's scan_en hold at FF %.1f ps, margin %.1f ps, delay needed %.1f ps" $frozen_slack $margin $needed]

# DATABASE
# Both corners, as in the top flow, so that the report of the result has
# setup at SS and hold at FF.
define_corners slow fast
foreach corner {slow fast} {
  set key [string toupper $corner]
  foreach lib [concat $::env(${key}_LIBS) $::env(PART_LIB_$key)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
apply_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold of each sign-off mode at each corner, in ps. The
# constraints place the port budgets at the register nearest the mean clock
# arrival, which is chosen on the timing loaded when they are read, so the
# extraction is loaded first.
proc mode_slacks {spef} {
  set slacks {}
  read_extraction $spef
  foreach mode {func shift} {
    read_mode $mode
    read_extraction $spef
    foreach corner {slow fast} {
      dict set slacks "$mode $corner" [list [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
  }
  read_mode flow
  read_extraction $spef
  return $slacks
}

# Pins, cells and places on every signal net, to find the nets that the
# edit touched.
proc net_pins {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# THE TREE'S ROOT
# The loads of the scan_en port's net. The flow's tree gives it one buffer.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set roots {}
foreach pin [$port_net getITerms] {
  if {[$pin getIoType] eq "INPUT"} {
    lappend roots $pin
  }
}
if {[llength $roots] != 1} {
  error "eco: the scan_en port drives [llength $roots] pins, not the one root of its tree"
}
set root [lindex $roots 0]
set root_inst [$root getInst]
set root_name "[$root_inst getName]/[[$root getMTerm] getName]"
puts "eco: the tree's root is $root_name ([[$root_inst getMaster] getName])"

# The delay that the edit adds is read at the root's output at FF, the
# earliest arrival of either edge, in flow mode, where scan_en is free. At
# the output it counts the root's own change too: the new buffer drives the
# root's input with a sharper edge than the port's long wire did.
set root_output ""
foreach pin [$root_inst getITerms] {
  if {[$pin getIoType] eq "OUTPUT"} {
    set root_output "[$root_inst getName]/[[$pin getMTerm] getName]"
  }
}
proc root_arrival {} {
  set pin [get_pins $::root_output]
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# BEFORE
# The frozen top's timing in this session, against which the result is
# compared.
set slacks_before [mode_slacks $::env(FROZEN_SPEF)]
set extracted_before [root_arrival]
report_func frozen "read_extraction $::env(FROZEN_SPEF)"
estimate_parasitics -placement
set estimated_before [root_arrival]

# EDIT
# Fill cells give way; every other cell of the frozen database is locked
# while the new ones are legalized beside the root, and the rows are filled
# again around them.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

lassign [$root_inst getLocation] root_x root_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
# The flow keeps the tree's nets from repair; the edit lifts that for the
# one net that it splits and sets it again on both halves.
set added {}
set net $port_net
unset_dont_touch [get_nets [$port_net getName]]
set added_delay 0.0
while {$added_delay < $needed} {
  if {[llength $added] == $max_buffers} {
    error [format "eco: %d buffers add %.1f ps at FF, short of the %.1f ps needed" $max_buffers $added_delay $needed]
  }
  set index [llength $added]
  set inst [insert_buffer -buffer_cell $buffer_master -net [$net getName] -location $location \
    -buffer_name scan_en_hold_$index -net_name scan_en_hold_$index]
  set inst [$block findInst [get_full_name $inst]]
  lappend added $inst
  set net [[$inst findITerm Y] getNet]
  set_dont_touch [get_cells [$inst getName]]
  estimate_parasitics -placement
  set added_delay [expr {[root_arrival] - $estimated_before}]
  puts [format "eco: %d buffers add %.1f ps at FF (placement estimate)" [llength $added] $added_delay]
}

set_dont_touch [get_nets [list [$port_net getName] {*}[lmap inst $added {[[$inst findITerm Y] getNet] getName}]]]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  if {[dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
fill_rows

# CHANGED NETS
# Only nets whose pins, cells or places changed lose their wires; the router
# keeps the rest.
set touched {}
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend touched $name
}
puts "eco: [llength $touched] nets to route again: [join $touched {, }]"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# CHECKS
# A router violation, an unrouted net or an open supply pin stops the stage
# before any view is written.
set violations [routed_checks $report_dir]

# VIEWS
# save_stage joins every supply pin and stops on one left open. The views are
# written ahead of extraction, which can drop the router's patches.
save_stage final
write_def $::build_dir/final.def
write_verilog $::build_dir/final.v
set spef $::build_dir/final.spef
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $spef

# REPORTS
set slacks_after [mode_slacks $spef]
set extracted_after [root_arrival]
set out [open $report_dir/eco.txt w]
puts $out [format "frozen scan_en hold at FF (flat): %.1f ps; margin %.1f ps; delay needed %.1f ps" $frozen_slack $margin $needed]
puts $out "root: $root_name"
puts $out "buffers added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [format "  %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "nets routed again: [llength $touched]"
foreach name $touched {
  puts $out "  $name"
}
puts $out [format "delay added at the root's output at FF: %.1f ps estimated from the placement, %.1f ps extracted" \
  $added_delay [expr {$extracted_after - $extracted_before}]]
puts $out "router violations: $violations; nets without wire: 0; wiring faults: 0; supply pins open: 0"
puts $out "worst slack of each sign-off mode (ps), frozen top and result, both on the flow's extraction:"
puts $out [format "  %-6s %-5s %12s %12s %12s %12s" mode corner "setup in" "hold in" "setup out" "hold out"]
dict for {key slacks} $slacks_before {
  puts $out [format "  %-6s %-5s %12.1f %12.1f %12.1f %12.1f" {*}$key {*}$slacks {*}[dict get $slacks_after $key]]
}
close $out
report_design_area > $report_dir/final_area.txt
report_func final "read_extraction $spef"
