# SETTINGS
# One corner and one mode a session. The slow corner gives the late
# contexts and the fast corner the early ones.
foreach name {CORNER MODE SOURCE TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC CELL_LIBS MACRO_LIBS REPORT} {
    if {![info exists ::env($name)]} {
        error "port_contexts: $name is not set"
    }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
    error "port_contexts: CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift flow}} {
    error "port_contexts: MODE must be func, shift or flow, not $mode"
}
set side [expr {$corner eq "slow" ? "max" : "min"}]
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}

# INPUTS
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC} {
    if {![file exists $::env($name)]} {
        error "port_contexts: $name $::env($name) does not exist"
    }
}

# LIBRARIES AND NETLISTS
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dwu_top
foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} {
        error "port_contexts: the top netlist has no partition $instance"
    }
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
}

# A driver without parasitics means that a file does not match its netlist.
# Tie cells and nets with a single pin have no wire to annotate.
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
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated]} {
    error "port_contexts: [llength $unannotated] drivers have no parasitics, first [lrange $unannotated 0 4]"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set period [get_property $clock period]

# The partition's SDC applies the same uncertainty to its port paths, so it
# is taken back out of the top's required times.
set uncertainty [expr {$side eq "max" ? 30.0 : 8.0}]

# MEAN CLOCK ARRIVAL
# Each register's clock arrival is taken midway between its early and late
# latency, and clock gates and macros are left out, as in the partition's
# own at_mean_arrival.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
foreach instance $partitions {
    set times($instance) {}
}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set instance [lindex [split [get_full_name $cell] /] 0]
    if {![info exists times($instance)]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]] || [string match fakeregfile* [get_property $cell ref_name]]} {
        continue
    }
    lappend times($instance) [arrival $pin]
}
foreach instance $partitions {
    set count [llength $times($instance)]
    if {$count == 0} {
        error "port_contexts: no register of $instance is clocked by clk"
    }
    set mean($instance) [expr {[tcl::mathop::+ {*}$times($instance)] / $count}]
    puts "$instance: $count registers, mean clock arrival [format %.1f $mean($instance)] ps"
}

# CONTEXTS
# Both are taken at the pin and against the mean arrival of the instance's
# own registers. An input's context is its data arrival less that mean. An
# output's is the output delay that gives the top's required time at the
# pin: for setup the period less uncertainty plus the mean, less the
# required time, and for hold the mean plus uncertainty, less the required
# time. A pin that no path reaches in this mode, as case analysis holds it,
# is reported as untimed.
proc worst {values pick} {
    set values [lsearch -all -inline -not -regexp $values {INF}]
    if {![llength $values]} {
        return ""
    }
    tcl::mathfunc::$pick {*}$values
}
set report [open $::env(REPORT) w]
puts $report "# source $::env(SOURCE) corner $corner mode $mode period $period"
set count 0
set untimed 0
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        set port [get_property $pin name]
        if {$port eq "clk"} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set time [worst [list [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]] $side]
            if {$time ne ""} {
                set context [expr {$time - $mean($instance)}]
            }
        } else {
            set tighter [expr {$side eq "max" ? "min" : "max"}]
            set time [worst [list [get_property $pin required_${side}_rise] [get_property $pin required_${side}_fall]] $tighter]
            if {$time ne "" && $side eq "max"} {
                set context [expr {$period - $uncertainty + $mean($instance) - $time}]
            } elseif {$time ne ""} {
                set context [expr {$mean($instance) + $uncertainty - $time}]
            }
        }
        if {$time eq ""} {
            set context untimed
            incr untimed
        } else {
            set context [format %.1f $context]
        }
        puts $report "$instance $port $direction $side $context"
        incr count
    }
}
close $report
puts "$count partition pins, $untimed untimed, in $::env(REPORT)"
