source [file join [file dirname [info script]] .. common.tcl]

# One corner a session, because a session with several corners gives every
# view the slow clock-to-output. The constraints are read with
# ::abstract_view set, which leaves out their set_driving_cell lines, since the
# timing model would otherwise count the clock port's driver into every arc.
set corner $::env(CORNER)
set ::abstract_view 1
set ::clock_tree_built 1
read_timing_views [string toupper $corner]
read_db $::build_dir/final.odb
apply_settings
set_propagated_clock [all_clocks]
read_spef $::build_dir/final.spef

write_timing_model -library_name dwu_part_$corner $::build_dir/dwu_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::build_dir/dwu_part.lef
}
