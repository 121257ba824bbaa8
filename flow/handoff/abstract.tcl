read_db $::env(DB)
set raw $::env(WORK_DIR)/[file rootname [file tail $::env(LEF_OUT)]]_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# OUTLINE AND SUPPLY LAYER
# The M9 straps reach 9 nm past the north and south edges, and the blockages
# follow them, so every rectangle is clipped to the outline to keep the
# abutting neighbours clear. M9 holds nothing but the supply pins, so its
# blockage is dropped, which would otherwise cover them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x_low [expr {double([$die xMin]) / $units}]
set y_low [expr {double([$die yMin]) / $units}]
set x_high [expr {double([$die xMax]) / $units}]
set y_high [expr {double([$die yMax]) / $units}]

proc clip {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

set in [open $raw]
set out [open $::env(LEF_OUT) w]
set section ""
set layer ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(OBS|PORT)\s*$} $line -> word]} {
    set section $word
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$section eq "OBS" && $layer eq "M9"} {
      continue
    }
  }
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    if {$section eq "OBS" && $layer eq "M9"} {
      continue
    }
    set box [list [clip $x1 $x_low $x_high] [clip $y1 $y_low $y_high] [clip $x2 $x_low $x_high] [clip $y2 $y_low $y_high]]
    lassign $box x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    if {$box ne [lrange [regexp -inline -all {\S+} $line] 1 4]} {
      set line "${indent}RECT  [join [lmap value $box {format %.3f $value}]] ;"
    }
  } elseif {[regexp {^\s*(POLYGON|RECT)\M} $line]} {
    error "abstract: cannot clip the line '$line' of $raw"
  }
  puts $out $line
}
close $in
close $out

# SUPPLY PINS
# The block is joined to the chip's grid only on M9.
set file [open $::env(LEF_OUT)]
set text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin] || ![regexp {LAYER M9 ;\s+RECT} $pin]} {
    error "abstract: $::env(LEF_OUT) has no M9 shape for $net"
  }
}
