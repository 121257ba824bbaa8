source [file join [file dirname [info script]] .. common.tcl]
open_stage scan_swap
source $::build_dir/plan.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_region {name box} {
  set region [odb::dbRegion_create $::block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  return $region
}

proc registers_on {net partition {depth 0}} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {$inst eq $partition} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found $inst
    } elseif {$depth == 0 && ![[$inst getMaster] isBlock]} {
      # Only through the cell in the signal's direction. Stepping from one
      # input to another claimed the other partitions' status taps for
      # whichever partition came last, through the shared busy gate.
      set way [expr {[$pin getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other getIoType] eq $way && $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
          lappend found {*}[registers_on $next $partition 1]
        }
      }
    }
  }
  return $found
}

# Registers whose D is reached from a net through inverters and buffers,
# and through one further cell at most.
proc registers_fed_by {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 16} {incr index} {
    foreach pin [[lindex $nets $index] getITerms] {
      set inst [$pin getInst]
      if {[$pin getIoType] eq "INPUT" && [regexp {^(INV|BUF|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set found {}
  foreach net $nets {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[$pin getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(SDFH|DFFHQN)} $master]} {
        if {[[$pin getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
          foreach next [[$other getNet] getITerms] {
            set load [$next getInst]
            if {[regexp {^(SDFH|DFFHQN)} [[$load getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
              lappend found $load
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# TAP REGIONS
# Registers that drive or capture a partition pin are its taps. A register
# drives through the inverter on its QN and an enabled one captures through
# a multiplexer, so one cell on the way is followed. The taps are held to
# the spine opposite the pin field, so that the wire from each tap to its pin
# stays short and alike for all four partitions.
foreach {name box} $tap_regions {
  set partition [$block findInst $name]
  set region [box_region taps_$name $box]
  set taps {}
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] in {clk scan_en}} {
      continue
    }
    foreach inst [registers_on $net $partition] {
      dict set taps [$inst getName] $inst
    }
  }
  foreach inst [dict values $taps] {
    $region addInst $inst
  }
  puts "taps of $name: [dict size $taps] registers"
}

# CORE RESET REGION
# The rst_n synchronizer stays at the die centre, where its output is half
# the die's length from the port gates at either edge. Its first stage is
# the plain flop on rst_n. The reset registers that it feeds are left to the
# placer, so that each can sit by the logic it resets.
set region [box_region core_reset $reset_region]
set first {}
foreach inst [registers_fed_by [[$block findBTerm rst_n] getNet]] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend first $inst
  }
}
set second {}
foreach inst $first {
  lappend second {*}[registers_fed_by [[$inst findITerm QN] getNet]]
}
set members {}
foreach inst [concat $first $second] {
  if {[$inst getRegion] eq "NULL"} {
    dict set members [$inst getName] $inst
  }
}
foreach inst [dict values $members] {
  $region addInst $inst
}
puts "core reset: [dict size $members] registers at the centre"

# PORT REGISTERS
# Registers within one cell of a stream, AHB-Lite or drain port stay at that
# port's edge. Clocks, resets and test ports reach too far to count.
set sides {}
foreach pin [concat $west_pins $east_pins] {
  lassign $pin name layer x y
  dict set sides $name [expr {$x == 0 ? "west" : "east"}]
}
foreach {side box} $edge_regions {
  set edge_region($side) [box_region ports_$side $box]
  set count($side) 0
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![dict exists $sides $name] || [regexp {^(clk|hclk|rst_n|hresetn|scan_|test_mode)} $name]} {
    continue
  }
  set side [dict get $sides $name]
  foreach inst [registers_on [$port getNet] ""] {
    if {[$inst getRegion] eq "NULL"} {
      $edge_region($side) addInst $inst
      incr count($side)
    }
  }
}
puts "port registers: $count(west) west, $count(east) east"

# PLACEMENT
# Cells keep a site of padding on each side for the repairs that follow.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.6

save_stage global_place
