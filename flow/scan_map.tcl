read_db $::env(DATABASE)
set block [ord::get_db_block]

# NETLIST
write_verilog $::env(NETLIST_OUT)

# PARTITION CHAINS
# At the top a chain runs through a partition's chain as one element, whose
# length and inversions come from the partition's own map.
set inner {}
if {[info exists ::env(PART_CHAIN_MAP)]} {
  set map [open $::env(PART_CHAIN_MAP)]
  foreach line [split [read $map] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s} $line -> chain length inversions]} {
      dict set inner $chain [list $length $inversions]
    }
  }
  close $map
}

proc is_scan_enable {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      return [expr {[$port getName] eq "scan_en"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Scan loads reached from a net through buffers, inverters and the AND gate
# on scan_en that closes a top chain. Functional loads are skipped. Each
# load is {kind object inversions}.
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match "scan_out\\\[*" [$port getName]]} {
        lappend loads [list port $port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend loads [list partition [list $inst $bit] $inversions]
        }
      } elseif {[string match SDFH* $master_name]} {
        if {$pin eq "SI"} {
          lappend loads [list flop $inst $inversions]
        }
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } elseif {[string match AND2* $master_name]} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[$other getNet] ne "NULL" && [is_scan_enable [$other getNet]]} {
          lappend queue [list [[$inst findITerm Y] getNet] $inversions]
        }
      }
    }
  }
  return $loads
}

# TRACE
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set on_chain {}
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set first ""
  set last ""
  set through "-"
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_map.tcl: chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : $last}] ([llength $loads] scan loads)"
    }
    lassign [lindex $loads 0] kind object hops
    incr inversions $hops
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan_map.tcl: chain $chain ends on [$object getName]"
      }
      break
    }
    if {$kind eq "partition"} {
      lassign $object inst bit
      if {![dict exists $inner $bit]} {
        error "scan_map.tcl: chain $chain enters [$inst getName] chain $bit, which the partition map lacks"
      }
      lassign [dict get $inner $bit] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      set through "[$inst getName]/$bit"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      error "scan_map.tcl: chain $chain meets $name a second time"
    }
    dict set on_chain $name $chain
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  lappend rows [list $chain $length $inversions $first $last $through]
}

# PARTITION ORDER
# Chain c must pass through chain c mod N of partition c / N, where N is
# the partition's chain count, and the chains after those through none.
if {[info exists ::env(PARTITION_ORDER)]} {
  set inner_count [dict size $inner]
  foreach row $rows {
    set chain [lindex $row 0]
    set partition [lindex $::env(PARTITION_ORDER) [expr {$chain / $inner_count}]]
    set expected [expr {$partition eq "" ? "-" : "$partition/[expr {$chain % $inner_count}]"}]
    if {[lindex $row 5] ne $expected} {
      error "scan_map.tcl: chain $chain runs through [lindex $row 5], not $expected"
    }
  }
}

# FLOPS OFF EVERY CHAIN
# Spare flops have D, SI and SE tied and the clock low, and join a chain
# only when a metal fix uses one, so they are counted apart.
set missing {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  error "scan_map.tcl: [llength $missing] scan flops on no chain, such as [lrange $missing 0 4]"
}
puts "scan_map.tcl: $spares spare flops on no chain"

# MAP
set map [open $::env(CHAIN_MAP) w]
puts $map "# chain length inversions first last through"
foreach row $rows {
  puts $map [join $row " "]
}
close $map

set vectors [open $::env(CHAIN_VECTORS) w]
puts $vectors "// chain lengths, written by flow/scan_map.tcl"
foreach row $rows {
  puts $vectors [format %x [lindex $row 1]]
}
close $vectors

puts "scan map: $chain_count chains, [dict size $on_chain] flops, lengths [lsort -integer -unique [lmap row $rows {lindex $row 1}]]"
