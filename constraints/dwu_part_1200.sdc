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
  set period 833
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
# Every port is a register-to-register path through one of the top's tap
# registers in the spine. Early budgets are release 1.4's, since hold does
# not depend on the period. Each late budget is the worst of the group's
# placed contexts in the grade's first three routed tops plus 25 ps, rounded
# up to 5 ps, so the 76 ps that the period loses is shared group by group
# between the top's context and the partition. Where the partition's side
# keeps over 150 ps at that figure, the top gets a further 50 ps, because
# its contexts moved by up to 82 ps from one build to the next. make port-budgets holds every context
# to these figures, which the partition's sign-off configuration repeats.
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max 245 [get_ports rst_n]
set_input_delay {*}$outside -min 25 [get_ports rst_n]

# ACTIVATION BROADCAST
set act_in [get_ports {act_valid act_data[*] act_tag[*] act_last}]
set_input_delay {*}$outside -max 370 $act_in
set_input_delay {*}$outside -min 15 $act_in
set_output_delay {*}$outside -max 240 [get_ports act_credit]
set_output_delay {*}$outside -min -10 [get_ports act_credit]

# GRADIENT
set grad_in [get_ports {grad_valid grad_data[*]}]
set_input_delay {*}$outside -max 425 $grad_in
set_input_delay {*}$outside -min 20 $grad_in
set_output_delay {*}$outside -max 285 [get_ports grad_credit]
set_output_delay {*}$outside -min -10 [get_ports grad_credit]

# DRAIN
# The drain taps' hold requirement reaches about 40 ps past the partition's
# mean clock arrival at the fast corner, so the drain outputs must hold that
# long and their early budget is negative.
set drain_out [get_ports {drain_valid drain_data[*] drain_set drain_row[*] drain_tile[*]}]
set_input_delay {*}$outside -max 445 [get_ports drain_slot]
set_input_delay {*}$outside -min 35 [get_ports drain_slot]
set_output_delay {*}$outside -max 440 $drain_out
set_output_delay {*}$outside -min -55 $drain_out

# STATUS
set_output_delay {*}$outside -max 290 [get_ports {stat_idle stat_nan}]
set_output_delay {*}$outside -min -15 [get_ports {stat_idle stat_nan}]

# SCAN
# Scan data runs the same wires in both modes and takes one budget. scan_en
# is held by case analysis in both sign-off modes and only steers the flow's
# repair, so it keeps the former 30% of the functional period.
set_input_delay {*}$outside -max 630 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 80 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 535 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -15 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 273 [get_ports scan_en]
set_input_delay {*}$outside -min 15 [get_ports scan_en]
