source [file join [file dirname [info script]] .. common.tcl]
open_stage macros

# Rows stop 2 um from the macros, and taps stand at most 25 um apart.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

save_stage taps
