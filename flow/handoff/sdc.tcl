set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "sdc: MODE must be func or shift, not $mode"
}

# Both corners, so that the register chosen as each port budget's reference
# lies near the mean clock arrival at SS and FF alike.
define_corners slow fast
foreach corner {slow fast} {
  set key [string toupper $corner]
  foreach lib [concat $::env(${key}_LIBS) $::env(${key}_EXTRA)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)

# The written file must stand alone.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M.*$} $text line]} {
  error "sdc: $::env(SDC_OUT) still reads another file: $line"
}
