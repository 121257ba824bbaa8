set corner $::env(CORNER)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(PART_LIB)] {
  read_liberty $lib
}
read_db $::env(DB)

# CONSTRAINTS
# As for the partition's views, the boundary drivers are left out, because
# the timing model would count the clock port's driver into every arc. The
# top's constraints have no switch for it, so a copy without those lines is
# read. Without a mode, scan_en stays free and its arcs are kept.
set file [open $::env(SDC)]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text]
if {$dropped == 0} {
  error "timing: $::env(SDC) has no set_driving_cell line to leave out"
}
set sdc $::env(WORK_DIR)/[file rootname [file tail $::env(SDC)]]_view.sdc
set file [open $sdc w]
puts $file $text
close $file

unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# VIEW
set name [file rootname [file tail $::env(LIB_OUT)]]
write_timing_model -library_name $name $::env(LIB_OUT)
