# MODE
# Sign-off names the mode. The flow runs without one and gets the functional
# clocks with scan_en left free, so that shift paths also get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "dwu_top.sdc: unknown mode $mode"
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000.0 : 833.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
set fabric_period [expr {$mode eq "shift" ? 10000.0 : 2000.0}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they take a 10% derate.
set typical_only [get_lib_cells -quiet */fakeregfile_*]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# TEST CONTROLS
# Functional operation never raises test_mode, which only bypasses the reset
# synchronizers for the tester.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# Shift holds scan_en high and functional operation holds it low. The flow
# leaves it free to repair both kinds of path at once.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

set stream_in [get_ports {act_valid act_data[*] act_last grad_valid grad_data[*]}]
set stream_out [get_ports {act_ready grad_ready}]
set drain_in [get_ports drain_ready]
set drain_out [get_ports {drain_valid drain_data[*] drain_tag[*]}]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Chains 0 to 63 shift on clk and chain 64 on hclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 64} {incr chain} {
    lappend core_scan_in [get_ports [format {scan_in[%d]} $chain]]
    lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set fabric_scan_in [get_ports {scan_in[64]}]
set fabric_scan_out [get_ports {scan_out[64]}]

set test_in [get_ports {scan_en test_mode}]

# Every budget outside the functional streams, and every budget in shift, is
# 40% of its clock period.
set core_share [expr {ceil(0.4 * $core_period)}]
set fabric_share [expr {ceil(0.4 * $fabric_period)}]

if {$mode eq "shift"} {
    set stream_budget $core_share
    set drain_budget $core_share
    set ahb_in_budget $fabric_share
    set ahb_out_budget $fabric_share
} else {
    set stream_budget 410
    set drain_budget 365
    set ahb_in_budget 1000
    set ahb_out_budget 900
}

# Activation and gradient streams
set_input_delay {*}$core -max $stream_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $stream_budget $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Drain
set_input_delay {*}$core -max $drain_budget $drain_in
set_input_delay {*}$core -min 0 $drain_in
set_output_delay {*}$core -max $drain_budget $drain_out
set_output_delay {*}$core -min 0 $drain_out

# AHB-Lite
set_input_delay {*}$fabric -max $ahb_in_budget $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max $ahb_out_budget $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan and test
set_input_delay {*}$core -max $core_share $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_share $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_share $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max $fabric_share $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
# scan_en and test_mode count from clk alone. Timed from hclk too, they
# would reach every clk register as a crossing.
set_input_delay {*}$core -max $core_share $test_in
set_input_delay {*}$core -min 0 $test_in

# Resets
set_input_delay {*}$core -max $core_share [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max $fabric_share [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# RESET EXCEPTIONS
# Outside shift, rst_n and hresetn are asynchronous and only reach the first
# stage of their dwu_sync (and the test-mode select, which case analysis
# closes). Bound that wire and leave out hold, which has no meaning for an
# asynchronous input. In shift, test_mode makes each reset an ordinary
# synchronous input.
# The input delays count from the mean clock arrival, which the core tree puts
# about 550 ps after the clk edge, while the bound ignores clock latency, so
# rst_n gets two core periods: one for that offset and one for its wire to
# the die centre.
if {$mode ne "shift"} {
    set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay $fabric_period -ignore_clock_latency -from [get_ports hresetn]
    set_false_path -hold -from [get_ports hresetn]
}

# FLOW-ONLY RELAXATION
# scan_en is static in functional operation and settles over a shift
# period in test, so the flow bounds its paths by the shift period, also
# where they reach the hclk chain. Hold keeps its normal check, and
# sign-off never reads this mode.
if {$mode eq "flow"} {
    set_max_delay 10000 -from [get_ports scan_en]
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous, and every crossing lands on a dwu_sync or on
# a word that a synchronized handshake holds. Bound each crossing to one core
# period so that the bits of a Gray count or a held word arrive within one
# cycle of each other, and drop hold, which is meaningless between them.
set crossing_bound [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
