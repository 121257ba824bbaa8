source [file join [file dirname [info script]] .. common.tcl]

# One corner a session, since a session with several corners gives every
# view the slow clock-to-output. The constraints are read without their
# driving cells, which the timing model would otherwise add to every arc.
set corner $::env(CORNER)
set ::abstract_view 1
open_stage place [string toupper $corner]

estimate_parasitics -placement
write_timing_model -library_name dwu_part_$corner $::build_dir/dwu_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::build_dir/dwu_part.lef
}
