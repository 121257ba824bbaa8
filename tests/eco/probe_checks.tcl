source [file join [file dirname [info script]] .. .. eco checks.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]
foreach lib [concat $::env(SLOW_LIBS) $::env(PART_LIB_SLOW)] {
  read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]
set fault $::env(FAULT)
set root [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]

# FAULT
switch $fault {
  unrouted {
    odb::dbWire_destroy [[[$block findBTerm scan_en] getNet] getWire]
  }
  overlap {
    lassign [$root getLocation] x y
    set moved ""
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] ix iy
      if {$iy == $y && $ix < $x && $ix > $x - 1000 && ![[$inst getMaster] isFiller]} {
        set moved $inst
      }
    }
    $moved setLocation [expr {[lindex [$moved getLocation] 0] + 54}] $y
    puts "probe: [$moved getName] moved one site towards [$root getName]"
  }
  supply {
    set cut ""
    foreach inst [$block getInsts] {
      if {$cut eq "" && ![$inst isDoNotTouch] && ![[$inst getMaster] isFiller] && [$inst findITerm VDD] ne "NULL"} {
        set cut $inst
      }
    }
    [$cut findITerm VDD] disconnect
    puts "probe: VDD of [$cut getName] cut"
    clear_global_connect
  }
  default {
    error "probe: unknown FAULT $fault"
  }
}

# CHECK
# The check must stop with an error, which counts as caught.
file mkdir $::env(BUILD_DIR)
if {[catch {
  switch $fault {
    unrouted { check_unrouted }
    overlap { check_router $::env(BUILD_DIR) }
    supply { connect_supplies probe }
  }
} message]} {
  puts "PROBE $fault CAUGHT: $message"
  exit 0
}
puts "PROBE $fault MISSED"
exit 1
