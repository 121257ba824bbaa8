source [file join [file dirname [info script]] corners.tcl]
open_corners route
set ::clock_tree_built 1
apply_settings
set report_dir $::build_dir/reports
set block [ord::get_db_block]

# The kit has one set of extraction rules, so both corners read one file.
proc read_routed {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold of each sign-off mode at each corner.
proc mode_slacks {spef} {
  set slacks {}
  foreach mode {func shift} {
    read_mode $mode
    read_routed $spef
    foreach corner {slow fast} {
      dict set slacks "$mode $corner" [list [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
  }
  read_mode flow
  read_routed $spef
  return $slacks
}

# Pins, cells and places on every signal net, to find the nets that an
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
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc file_bytes {path} {
  set channel [open $path rb]
  set bytes [read $channel]
  close $channel
  return $bytes
}

# ROUTED TIMING
# Timed on the route stage's own extraction, so that make rebuilds the same
# result from the checked-in files alone. A mode is repaired when setup is
# negative or hold is under the margin at either corner. The repair keeps
# 10 ps of setup in hand, because the final stage's own extraction has read
# a few ps worse than this stage's, and aims at 10 ps of hold as the earlier
# stages do.
set route_spef $::build_dir/route.spef
set hold_margin 5.0 ;# ps
set before [mode_slacks $route_spef]
set misses {}
dict for {key slacks} $before {
  lassign $slacks setup hold
  puts [format "eco: routed %s setup %.1f ps, hold %.1f ps" $key $setup $hold]
  if {$setup < 0 || $hold < $hold_margin} {
    lappend misses [lindex $key 0]
  }
}
set misses [lsort -unique $misses]

if {![llength $misses]} {

  # NO EDIT
  # The database is saved as read, and its DEF must match the route
  # stage's byte for byte.
  puts "eco: routed timing met, no edit"
  save_stage eco
  write_def $::build_dir/eco.def
  if {[file_bytes $::build_dir/eco.def] ne [file_bytes $::build_dir/route.def]} {
    error "eco: eco.def differs from route.def although no edit was made"
  }
  puts "eco: eco.def equals route.def ([file size $::build_dir/eco.def] bytes)"
  set after $before

} else {

  # REPAIR
  # Every cell is locked around legalization except new and resized ones,
  # so that only those move.
  puts "eco: repairing [join $misses { and }]"
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set pins_before [net_pins]
  global_route -start_incremental
  foreach mode $misses {
    read_mode $mode
    read_routed $route_spef
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 10
  }
  read_mode flow

  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} {
      continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  puts "eco: $changed new or resized cells"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGED NETS
  # Only nets whose pins, cells or places changed lose their wires. The
  # router keeps the rest and routes these again.
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental

  # ROUTE
  fill_rows
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

  # Saved ahead of extraction, which can drop the router's patches.
  save_stage eco
  set eco_spef $::build_dir/eco.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $eco_spef
  set after [mode_slacks $eco_spef]
}

# REPORT
set out [open $report_dir/eco.txt w]
puts $out [format "%-6s %-5s %12s %12s %12s %12s" mode corner "setup in" "hold in" "setup out" "hold out"]
dict for {key slacks} $before {
  lassign $slacks setup hold
  lassign [dict get $after $key] setup_after hold_after
  puts $out [format "%-6s %-5s %12.1f %12.1f %12.1f %12.1f" {*}$key $setup $hold $setup_after $hold_after]
}
puts $out [expr {[llength $misses] ? "repaired: [join $misses { and }]" : "no edit"}]
close $out
