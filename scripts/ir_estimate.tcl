# SETTINGS
set level $::env(LEVEL)
set supply 0.63
# The register files take the specification's power figures and the cells
# the default activity, so the drop is an estimate.
set macro_watts {fakeregfile_128x64 2.0e-3 fakeregfile_64x64 1.2e-3}
set partitions {u_part_nw u_part_sw u_part_ne u_part_se}

# DESIGN
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$level eq "top"} {
    read_liberty $::env(PART_LIB)
}
read_db $::env(DB)
read_sdc $::env(SDC)

# A cell whose supply pin is on no net draws no current from the grid, so
# the drop would come out too low.
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose [$inst getName]
            break
        }
    }
}
if {[llength $loose]} {
    error "ir_estimate: [llength $loose] cells have a supply pin on no net, for example [lrange $loose 0 2]"
}

# M8 and M9 have no resistance in the technology LEF, and the solver stops
# without one. They take the value that sign-off gives them.
if {$level eq "top"} {
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.0
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.0
}

# POWER
set macro_total 0.0
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile*"] {
    set watts [dict get $macro_watts [get_property $macro ref_name]]
    set_pdnsim_inst_power -inst [get_full_name $macro] -power $watts
    set macro_total [expr {$macro_total + $watts}]
}
sta::with_output_to_variable power_text {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total]} {
    error "ir_estimate: no total in the power report"
}
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> library_macros
set level_watts [expr {$total - $library_macros + $macro_total}]

# Each partition draws what our own partition run found for it.
if {$level eq "top"} {
    set handle [open $::env(PART_REPORT)]
    set part_text [read $handle]
    close $handle
    if {![regexp -line {^POWER (\S+)} $part_text -> part_watts]} {
        error "ir_estimate: no partition power in $::env(PART_REPORT)"
    }
    foreach partition $partitions {
        set_pdnsim_inst_power -inst $partition -power $part_watts
    }
    set level_watts [expr {$level_watts + 4 * $part_watts}]
}

# SUPPLY
# The partition is fed at its M6 pins, as the top feeds it. The top is fed
# by bumps on a 50 um pitch for each rail.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
source [file join [file dirname [info script]] pin_sources.tcl]
if {$level eq "top"} {
    set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_interval 1
}

# DROP
set report [open $::env(REPORT) w]
puts $report "POWER [format %.4g $level_watts]"
foreach net {VDD VSS} volts [list $supply 0.0] {
    if {$level eq "top"} {
        set feed {-source_type BUMPS}
    } else {
        set sources [file rootname $::env(REPORT)]_$net.vsrc
        write_sources $net $sources $volts
        set feed [list -vsrc $sources]
    }
    sta::with_output_to_variable text {analyze_power_grid -net $net {*}$feed}
    puts $text
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> drop]} {
        error "ir_estimate: no worst drop for $net"
    }
    puts $report "IR $net [format %.3f [expr {100.0 * $drop / $supply}]]"
}
close $report
