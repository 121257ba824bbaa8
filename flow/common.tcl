set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

# KIT
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc read_timing_views {{corner SLOW}} {
  foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Constraints, wire values and cells barred from repair, after every load.
proc apply_settings {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# STAGES
proc open_netlist {netlist top} {
  read_physical_views
  read_timing_views
  read_verilog $netlist
  link_design $top
  apply_settings
}

proc open_stage {stage {corner SLOW}} {
  read_timing_views $corner
  read_db $::build_dir/$stage.odb
  apply_settings
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# Every database is saved whole: once the grid has made the supply nets,
# each cell's supply pins are joined to them by the stored global connection
# rules, also for cells that the stage added, and a pin still open stops the
# stage. Before the grid stage there are no supply nets to join.
proc connect_supplies {stage} {
  set block [ord::get_db_block]
  if {[$block findNet VDD] eq "NULL" || [$block findNet VSS] eq "NULL"} {
    puts "supplies: $stage has no supply nets yet, none joined"
    return
  }
  global_connect
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supplies: $stage leaves [llength $open] supply pins open, first [lrange $open 0 4]"
  }
  puts "supplies: every supply pin of $stage is joined"
}

proc save_stage {stage} {
  connect_supplies $stage
  write_db $::build_dir/$stage.odb
}
