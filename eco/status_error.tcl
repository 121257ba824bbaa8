source [file join [file dirname [info script]] .. flow top corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
set report_dir $::build_dir/reports
file mkdir $report_dir

# DATABASE
# Both corners, as in the top flow, so that the reports give setup at SS and
# hold at FF.
define_corners slow fast
foreach corner {slow fast} {
  set key [string toupper $corner]
  foreach lib [concat $::env(${key}_LIBS) $::env(PART_LIB_$key)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RELEASED_DB)
set ::clock_tree_built 1
apply_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_extraction {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold of each sign-off mode at each corner, in ps, and the
# same for the paths that end at ahb_hrdata[3]. The extraction is loaded
# before each mode's constraints too, since they place the port budgets on
# the timing loaded when they are read.
proc mode_slacks {spef} {
  set slacks {}
  read_extraction $spef
  foreach mode {func shift} {
    read_mode $mode
    read_extraction $spef
    foreach corner {slow fast} {
      set port [get_ports {ahb_hrdata[3]}]
      set setup [lindex [find_timing_paths -corner $corner -path_delay max -to $port] 0]
      set hold [lindex [find_timing_paths -corner $corner -path_delay min -to $port] 0]
      dict set slacks "$mode $corner" [list [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
        [expr {[get_property $setup slack] * 1.0}] [expr {[get_property $hold slack] * 1.0}]]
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

# REGISTERS
# Found by the RTL names that synthesis keeps, followed by the suffix that
# it appends to a register's instance. The database escapes the brackets of
# a bit's name. Every register here has only an inverted output, QN, and
# synthesis keeps each register's polarity, so QN carries the complement of
# the RTL's value.
proc register_qn {name} {
  set prefix "$name\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  set inst [lindex $found 0]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "eco: register [$inst getName] has no connected QN"
  }
  return [list $inst [$pin getNet]]
}

set sources {}
foreach name {
  u_regs.error_flags[0] u_regs.error_flags[1] u_regs.error_flags[2]
  u_regs.phase_index[0] u_regs.phase_index[1] u_regs.phase_index[2]
  u_regs.phase_valid u_regs.phase_write u_regs.phase_error
  u_reset.fabric_rst u_reset.u_fabric_sync.stage2
} {
  dict set sources $name [register_qn $name]
  lassign [dict get $sources $name] inst net
  puts "eco: $name is [$inst getName], QN on [$net getName]"
}
proc inverted {name} {
  lindex [dict get $::sources $name] 1
}

# OUTPUT DRIVER
# ahb_hrdata[3] leaves through the flow's port buffer. The new term is ORed
# in ahead of it, so the port keeps its driver.
set port_net [[$block findBTerm {ahb_hrdata[3]}] getNet]
set driver ""
foreach pin [$port_net getITerms] {
  if {[$pin getIoType] eq "OUTPUT"} {
    set driver [$pin getInst]
  }
}
if {$driver eq ""} {
  error "eco: no cell drives ahb_hrdata\[3\]"
}
set driver_inputs {}
foreach pin [$driver getITerms] {
  if {[$pin getIoType] eq "INPUT"} {
    lappend driver_inputs $pin
  }
}
if {[llength $driver_inputs] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
  error "eco: ahb_hrdata\[3\] is driven by [$driver getName] ([[$driver getMaster] getName]), not a port buffer"
}
set driver_input [lindex $driver_inputs 0]
set read_net [$driver_input getNet]
puts "eco: ahb_hrdata\[3\] is driven by [$driver getName] ([[$driver getMaster] getName]) from net [$read_net getName]"

# BEFORE
set slacks_before [mode_slacks $::env(RELEASED_SPEF)]

# EDIT
# STATUS[3] is the OR of the ERROR flags, read in a live word read of
# STATUS (index 2). In the registers' inverted outputs:
#   read      = index[2]' index[0]' write' error' fabric_rst'   (AND5)
#               and not (index[1]' or valid' or fabric_rst_sync) (NOR3)
#   any flag  = not (flags[0]' flags[1]' flags[2]')              (NAND3)
#   hrdata[3] = read and any flag, or the word's old bit 3       (AO31)
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

# The centre of the cells that drive a new gate's inputs.
proc beside {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  list [expr {round($sum_x / double($count))}] [expr {round($sum_y / double($count))}]
}

set added {}
proc add_gate {name master inputs} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  set output [odb::dbNet_create $::block ${name}_net]
  set nets {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    lappend nets $net
  }
  [$inst findITerm Y] connect $output
  lassign [beside $nets] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $output
}

set read_word [add_gate status_error_read AND5x1_ASAP7_75t_R [list \
  A [inverted u_regs.phase_index\[2\]] B [inverted u_regs.phase_index\[0\]] C [inverted u_regs.phase_write] \
  D [inverted u_regs.phase_error] E [inverted u_reset.fabric_rst]]]
set read_status [add_gate status_error_index NOR3x1_ASAP7_75t_R [list \
  A [inverted u_regs.phase_index\[1\]] B [inverted u_regs.phase_valid] C [inverted u_reset.u_fabric_sync.stage2]]]
set any_flag [add_gate status_error_flags NAND3x1_ASAP7_75t_R [list \
  A [inverted u_regs.error_flags\[0\]] B [inverted u_regs.error_flags\[1\]] C [inverted u_regs.error_flags\[2\]]]]
$driver_input disconnect
set bit [add_gate status_error_bit AO31x2_ASAP7_75t_R [list A1 $read_word A2 $read_status A3 $any_flag B $read_net]]
$driver_input connect $bit

# Every cell of the released database is locked while the new ones are
# legalized beside their fan-in, and the rows are filled again around them.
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
set out [open $report_dir/eco.txt w]
puts $out "released top: $::env(RELEASED_DB)"
puts $out "ahb_hrdata\[3\] driver: [$driver getName] ([[$driver getMaster] getName]), old read net [$read_net getName]"
puts $out "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [format "  %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $out "nets routed again: [llength $touched]"
foreach name $touched {
  puts $out "  $name"
}
puts $out "router violations: $violations; nets without wire: 0; wiring faults: 0; supply pins open: 0"
puts $out "worst slack (ps), released top and result, both on the flow's extraction:"
puts $out [format "  %-6s %-5s %10s %10s %10s %10s   %s" mode corner "setup in" "hold in" "setup out" "hold out" "ahb_hrdata\[3\] setup and hold, in and out"]
dict for {key slacks} $slacks_before {
  lassign $slacks setup_in hold_in port_setup_in port_hold_in
  lassign [dict get $slacks_after $key] setup_out hold_out port_setup_out port_hold_out
  puts $out [format "  %-6s %-5s %10.1f %10.1f %10.1f %10.1f   %.1f %.1f %.1f %.1f" {*}$key \
    $setup_in $hold_in $setup_out $hold_out $port_setup_in $port_hold_in $port_setup_out $port_hold_out]
}
close $out
report_design_area > $report_dir/final_area.txt
report_func final "read_extraction $spef"
report_checks -corner slow -path_delay max -to [get_ports {ahb_hrdata[3]}] -fields {cap slew} -digits 1 > $report_dir/hrdata3_paths.txt
report_checks -corner fast -path_delay min -to [get_ports {ahb_hrdata[3]}] -fields {cap slew} -digits 1 >> $report_dir/hrdata3_paths.txt
