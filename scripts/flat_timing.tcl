# SETTINGS
# Mode enable reads the shift constraints with scan_en free and times only
# the paths that start at scan_en, from the last shift edge to the capture
# edge.
set mode $::env(MODE)
if {$mode ni {func shift enable}} {
    error "flat_timing: MODE must be func, shift or enable, not $mode"
}
# One corner a session, because a session with several corners mixes their
# clock latencies.
set corner $::env(CORNER)
set parasitics extracted
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
}
if {$parasitics ni {extracted estimated}} {
    error "flat_timing: PARASITICS must be extracted or estimated, not $parasitics"
}

# Before the clock tree the clocks can only be ideal, and skew and the port
# register window are then not measured.
set clocks propagated
if {[info exists ::env(CLOCKS)]} {
    set clocks $::env(CLOCKS)
}
if {$clocks ni {propagated ideal}} {
    error "flat_timing: CLOCKS must be propagated or ideal, not $clocks"
}
if {$clocks eq "ideal" && $parasitics ne "estimated"} {
    error "flat_timing: ideal clocks go only with estimated parasitics, before the clock tree"
}
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}
set skew_limit 120.0

# INPUTS
# A missing file stops the run, so that a stage without parasitics never
# passes on wire-free timing.
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC REPORT RUN} {
    if {![info exists ::env($name)]} {
        error "flat_timing: $name is not set"
    }
}
foreach name {TOP_NETLIST PART_NETLIST SDC} {
    if {![file exists $::env($name)]} {
        error "flat_timing: $name $::env($name) does not exist"
    }
}
foreach name {TOP_SPEF PART_SPEF} {
    if {![file exists $::env($name)]} {
        if {$parasitics eq "extracted"} {
            error "flat_timing: no extracted parasitics at $::env($name), as the layout is not yet routed and extracted. PARASITICS=estimated with SPEF files estimated from the placement times it as an estimate."
        }
        error "flat_timing: $name $::env($name) does not exist"
    }
}

# LIBRARIES AND NETLISTS
# The partition's own Liberty stays out, so that dwu_part links as the
# netlist of its layout.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dwu_top
foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        error "flat_timing: the top netlist has no partition $instance"
    }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
}

# Tie cells and pins without loads have no wire to annotate. Any other driver
# without parasitics means that a file does not match its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach name [split $annotation "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne "" && [string match TIE* [get_property [get_property $driver instance] ref_name]]} {
        continue
    }
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "flat_timing: cannot read the annotation report line '$name'"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    error "flat_timing: [llength $unannotated] drivers have no parasitics, first [lrange $unannotated 0 4]"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) [expr {$mode eq "enable" ? "shift" : $mode}]
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
# The constraints set a variable of the same name.
set mode $::env(MODE)
if {$mode eq "enable" && $clocks ne "propagated"} {
    error "flat_timing: the enable session needs the clock tree"
}

# Port registers must arrive within 5% of the core period of the mean.
set port_window [format %.2f [expr {0.05 * [get_property [get_clocks clk] period]}]]

# RESULTS
# One line a figure: RESULT name value limit verdict note. The session's own
# line follows the figures, so that a session that stops short has none.
set report [open $::env(REPORT) w]
set failures 0
set note $::env(RUN)
if {$parasitics eq "estimated"} {
    append note ",estimate"
}
if {$clocks eq "ideal"} {
    append note ",ideal-clocks"
}
proc write_line {line} {
    puts $line
    puts $::report $line
}
proc result {name value relation limit} {
    if {$relation eq "<="} {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    } else {
        set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    write_line "RESULT ${::mode}_${::corner}_$name $value $relation$limit $verdict $::note"
}
proc unmeasured {name relation limit reason} {
    incr ::failures
    write_line "RESULT ${::mode}_${::corner}_$name - $relation$limit UNMEASURED $::note,$reason"
}
proc close_session {} {
    set verdict [expr {$::failures ? "FAIL" : "PASS"}]
    write_line "RESULT ${::mode}_${::corner}_failed_figures $::failures <=0 $verdict $::note"
    puts $::report $::paths
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

# SCAN ENABLE
# scan_en changes between the last shift edge and the capture edge, which
# come one shift period apart. The constraints give it the scan ports' budget
# of 0 to 40% of that period from the core clock's mean arrival. It is timed
# here against each shift clock's own edge, as the tester changes it in the
# same cycle for both; from the core clock alone, the fabric chain's enable
# pins would be a crossing whose hold the constraints leave out. Paths from
# scan_en end on the scan flops' and clock gates' SE pins and, through the
# scan_out gates, on the scan outputs.
if {$mode eq "enable"} {
    set enable [get_ports scan_en]
    unset_case_analysis $enable
    set report [open $::env(REPORT) w]
    set failures 0
    set note $::env(RUN)
    proc write_line {line} {
        puts $line
        puts $::report $line
    }
    proc result {name value relation limit} {
        set verdict [expr {$value >= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr ::failures
        }
        write_line "RESULT ${::mode}_${::corner}_$name $value $relation$limit $verdict $::note"
    }

    # Tree delay: from the port, its outside driver counted in, to each
    # enable pin, late and early.
    set port_late [expr {max([get_property $enable arrival_max_rise], [get_property $enable arrival_max_fall])}]
    set port_early [expr {min([get_property $enable arrival_min_rise], [get_property $enable arrival_min_fall])}]
    # Spare flops keep SE tied low and join no chain until a metal fix
    # stitches one in, so their enable pins are left out and counted.
    set pins {}
    set spares 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*"] {
        if {[string match spare_* [get_property $cell name]]} {
            incr spares
            continue
        }
        lappend pins [get_pins [get_full_name $cell]/SE]
    }
    if {[llength $pins] == 0} {
        error "flat_timing: no scan flop or clock gate found"
    }
    if {$spares} {
        write_line "scan_en: $spares spare flops left out (SE tied low, on no chain)"
    }
    foreach level {top partition} {
        set count($level) 0
        set latest($level) -1e30
        set earliest($level) 1e30
    }
    set unreached {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set level [expr {[string match u_part_* $name] ? "partition" : "top"}]
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        if {abs($late) > 1e20 || abs($early) > 1e20} {
            lappend unreached $name
            continue
        }
        incr count($level)
        if {$late - $port_late > $latest($level)} {
            set latest($level) [expr {$late - $port_late}]
            set latest_pin($level) $name
        }
        if {$early - $port_early < $earliest($level)} {
            set earliest($level) [expr {$early - $port_early}]
            set earliest_pin($level) $name
        }
    }
    if {[llength $unreached]} {
        error "flat_timing: [llength $unreached] enable pins have no arrival from scan_en, first [lrange $unreached 0 4]"
    }
    foreach level {top partition} {
        if {$count($level) == 0} {
            error "flat_timing: no enable pin found at the $level level"
        }
        write_line [format "scan_en tree at %s, %s level: %d enable pins, latest %.1f ps at %s, earliest %.1f ps at %s" \
            $corner $level $count($level) $latest($level) $latest_pin($level) $earliest($level) $earliest_pin($level)]
    }

    # The tree delays above count from the core clock's budget alone; the
    # slacks below count from both clocks' budgets.
    set_input_delay {*}[at_mean_arrival hclk] -max [expr {ceil(0.4 * [get_property [get_clocks hclk] period])}] -add_delay $enable
    set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay $enable
    # The enable pins and, through the scan_out gates, the scan outputs are
    # judged apart.
    set outputs [get_ports {scan_out[*]}]
    set paths ""
    foreach {group ends} [list pins $pins scan_out $outputs] {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -from $enable -to $ends -path_delay $delay -sort_by_slack] 0]
            if {$worst eq "" || abs([get_property $worst slack]) > 1e20} {
                error "flat_timing: no $check path from scan_en to the $group at $corner"
            }
            set name [expr {$group eq "pins" ? $check : "${group}_$check"}]
            result ${name}_wns_ps [format %.1f [get_property $worst slack]] >= 0
            # Hold at the enable pins gives its five worst pins in full: their
            # clock arrival against the mean, the tree's delay, uncertainty and
            # hold time.
            set shown [expr {$group eq "pins" && $check eq "hold" ? 5 : 1}]
            with_output_to_variable worst_path {report_checks -from $enable -to $ends -path_delay $delay -group_path_count $shown -endpoint_path_count 1 -format full -digits 1}
            with_output_to_variable list {report_checks -from $enable -to $ends -path_delay $delay -group_path_count 10 -format end -digits 1}
            if {![regexp {slack} $worst_path]} {
                error "flat_timing: report_checks gave no $check path from scan_en to the $group at $corner"
            }
            append paths "\n$check paths from scan_en to the $group, $corner\n$list\nWorst $check [expr {$shown > 1 ? "paths" : "path"}] from scan_en to the $group, $corner\n$worst_path"
        }
    }
    # How many enable pins have under 10 ps of hold, the margin of the
    # design's other hold checks, and on how many nets of the tree.
    set narrow [find_timing_paths -from $enable -to $pins -path_delay min -slack_max 10 -group_path_count 100000 -endpoint_path_count 1]
    set narrow_nets {}
    foreach path $narrow {
        dict set narrow_nets [get_full_name [get_nets -of_objects [get_property $path endpoint]]] 1
    }
    write_line [format "scan_en at %s: %d enable pins with under 10 ps of hold, on %d nets of the tree" \
        $corner [llength $narrow] [dict size $narrow_nets]]
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    write_line "RESULT ${mode}_${corner}_failed_figures $failures <=0 $verdict $note"
    puts $report $paths
    close $report
    exit [expr {$failures ? 1 : 0}]
}

# SLACK
# A slack this large means that no path was timed, which would otherwise
# pass.
foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    if {$worst eq "" || abs($worst) > 1e20} {
        error "flat_timing: no $check path is timed in $mode at $corner"
    }
    result ${check}_wns_ps [format %.1f $worst] >= 0
    result ${check}_tns_ps [format %.1f [total_negative_slack -$delay]] >= 0
}

# WORST PATHS
set paths ""
foreach {check delay} {setup max hold min} {
    with_output_to_variable ends {report_checks -path_delay $delay -group_path_count 10 -format end -digits 1}
    set worst_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    set endpoint [get_property $worst_end endpoint]
    with_output_to_variable worst_path {report_checks -path_delay $delay -to $endpoint -format full -digits 1}
    if {![regexp {Slack} $ends] || ![regexp {slack} $worst_path]} {
        error "flat_timing: report_checks gave no $check paths in $mode at $corner"
    }
    append paths "\n$check paths, $mode, $corner\n$ends\nWorst $check path, $mode, $corner\n$worst_path"
}

if {$clocks eq "ideal"} {
    unmeasured core_skew_ps <= $skew_limit no-clock-tree
    unmeasured west_port_offset_ps <= $port_window no-clock-tree
    unmeasured east_port_offset_ps <= $port_window no-clock-tree
    close_session
}

# CLOCK ARRIVAL
# A pin's arrival is taken midway between its early and late latency, so the
# derates cancel. Clock gates pass the clock on and are no sinks.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set core_sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        lappend core_sinks $pin
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach name {rclk wclk} {
        lappend core_sinks [get_pins [get_full_name $macro]/$name]
    }
}
if {[llength $core_sinks] == 0} {
    error "flat_timing: no register is clocked by clk"
}

# CORE SKEW
set arrivals [lmap pin $core_sinks {arrival $pin}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach pin $core_sinks time $arrivals {
    if {$time == $earliest} {
        write_line "earliest clock arrival [format %.1f $time] at [get_full_name $pin]"
    }
    if {$time == $latest} {
        write_line "latest clock arrival [format %.1f $time] at [get_full_name $pin]"
    }
}
write_line "[llength $core_sinks] core clock sinks"
result core_skew_ps [format %.1f [expr {$latest - $earliest}]] <= $skew_limit

# INSERTION DELAY
# From each clock's port to its register and register-file clock pins, for
# the integration notes. No limit applies.
foreach clock {clk hclk} {
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            lappend sinks $pin
        }
    }
    if {$clock eq "clk"} {
        set sinks $core_sinks
    }
    if {[llength $sinks] == 0} {
        error "flat_timing: no register is clocked by $clock"
    }
    set times [lmap pin $sinks {arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    write_line [format "%s insertion delay: %d sinks, min %.1f ps, mean %.1f ps, max %.1f ps" \
        $clock [llength $sinks] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# PORT REGISTERS
# The registers that the core-clock stream and drain ports reach in one
# step, on either edge of the die, against the mean of them all.
set west_in [get_ports {act_valid act_data[*] act_last grad_valid grad_data[*]}]
set west_out [get_ports {act_ready grad_ready}]
set east_in [get_ports drain_ready]
set east_out [get_ports {drain_valid drain_data[*] drain_tag[*]}]
proc port_registers {inputs outputs} {
    set cells {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {$name ne "" && [get_property $cell is_sequential] && ![string match ICG* [get_property $cell ref_name]]} {
            dict set cells $name $cell
        }
    }
    dict values $cells
}
set port_sinks {}
foreach side {west east} inputs [list $west_in $east_in] outputs [list $west_out $east_out] {
    set count 0
    foreach cell [port_registers $inputs $outputs] {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set port_sinks [get_full_name $pin] [list $side [arrival $pin]]
            incr count
        }
    }
    if {$count == 0} {
        error "flat_timing: no port register found on the $side edge"
    }
    write_line "$count port registers on the $side edge"
}
set mean [expr {[tcl::mathop::+ {*}[lmap {pin entry} $port_sinks {lindex $entry 1}]] / [dict size $port_sinks]}]
foreach side {west east} {
    set worst 0.0
    set worst_pin ""
    dict for {pin entry} $port_sinks {
        lassign $entry where time
        if {$where eq $side && abs($time - $mean) >= abs($worst)} {
            set worst [expr {$time - $mean}]
            set worst_pin $pin
        }
    }
    write_line "$side port register farthest from the mean: $worst_pin, [format %.1f $worst] ps"
    result ${side}_port_offset_ps [format %.1f [expr {abs($worst)}]] <= $port_window
}
close_session
