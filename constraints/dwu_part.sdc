source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# gets the functional clock with scan_en free, so that shift paths are also
# repaired for hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}

# CORE CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 909
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# TEST MODE
if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
# The timing views are written without drivers, which would otherwise be
# counted into every arc of the view.
set inputs [get_ports {clk rst_n act_valid act_data[*] act_tag[*] act_last grad_valid grad_data[*] drain_slot scan_en scan_in[*]}]
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port of the partition is a register-to-register path through one of
# the top's tap registers, which stand in the spine opposite the pin field.
# From the wirelength estimates of "Toward Better Wireload Models in the
# Presence of Obstacles" (Two-terminal Nets with a Single Obstacle and with
# Multiple Obstacles), the pin-to-register wire inside the partition is a
# third of the half perimeter of the 53 by 24 um interface region between
# column groups 1 and 2 (26 um), plus 12% for ten obstacles covering a
# fifth of the area, between the 7% and 18% given for a tenth and three
# tenths (29 um). The tap-to-pin wire is at most half the 40 um spine (20 um). Such a path needs about 185 ps at SS (clock-to-output 80,
# two wires and their buffers 50, setup 25, uncertainty 30), so the top
# keeps 30% of the period for its tap and wire, and the partition keeps the
# rest for its own logic. The 15 ps minimum is a tap register's
# clock-to-output at FF, and outputs must hold 15 ps past the mean clock
# edge to cover the taps' hold time.
set outside [at_mean_arrival clk]
set budget [expr {0.30 * $period}]

# RESET
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 15 [get_ports rst_n]

# ACTIVATION BROADCAST
set_input_delay {*}$outside -max $budget [get_ports {act_valid act_data[*] act_tag[*] act_last}]
set_input_delay {*}$outside -min 15 [get_ports {act_valid act_data[*] act_tag[*] act_last}]
set_output_delay {*}$outside -max $budget [get_ports act_credit]
set_output_delay {*}$outside -min -15 [get_ports act_credit]

# GRADIENT
set_input_delay {*}$outside -max $budget [get_ports {grad_valid grad_data[*]}]
set_input_delay {*}$outside -min 15 [get_ports {grad_valid grad_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports grad_credit]
set_output_delay {*}$outside -min -15 [get_ports grad_credit]

# DRAIN
set_input_delay {*}$outside -max $budget [get_ports drain_slot]
set_input_delay {*}$outside -min 15 [get_ports drain_slot]
set_output_delay {*}$outside -max $budget [get_ports {drain_valid drain_data[*] drain_set drain_row[*] drain_tile[*]}]
set_output_delay {*}$outside -min -15 [get_ports {drain_valid drain_data[*] drain_set drain_row[*] drain_tile[*]}]

# STATUS
set_output_delay {*}$outside -max $budget [get_ports {stat_idle stat_nan}]
set_output_delay {*}$outside -min -15 [get_ports {stat_idle stat_nan}]

# SCAN
# Scan ports take 40% of the shift period, and the functional share otherwise.
if {$mode eq "shift"} {
  set scan_budget [expr {0.40 * $period}]
} else {
  set scan_budget $budget
}
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 15 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -15 [get_ports {scan_out[*]}]
