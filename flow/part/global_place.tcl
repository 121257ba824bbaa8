source [file join [file dirname [info script]] .. common.tcl]
open_stage scan_swap

source [file join [file dirname [info script]] .. spare_sites.tcl]
set block [ord::get_db_block]
reserve_spare_sites $block $::build_dir/spare_sites.txt

# A first placement for the scan stitch, which orders the chains by location.
# Cells keep a site of padding on each side for the repairs that follow.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.8

save_stage global_place
