# SETTINGS
set supply $::env(SUPPLY)

foreach name {DB INSTANCE_POWER REPORT} {
    if {![info exists ::env($name)]} {
        error "ir_routed: $name is not set"
    }
}
foreach name {DB INSTANCE_POWER} {
    if {![file exists $::env($name)]} {
        error "ir_routed: $name $::env($name) does not exist"
    }
}

# DESIGN
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DB)
set block [ord::get_db_block]

# POWER
# Each instance draws the power that sign-off's power analysis wrote for it
# on the workload, so the register files count at their model's power.
# Every instance of the layout must have a line, and every line an instance,
# so that a file from another layout never passes.
set handle [open $::env(INSTANCE_POWER)]
gets $handle header
if {[lrange [split $header "\t"] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "ir_routed: unexpected header in $::env(INSTANCE_POWER): $header"
}
set lines 0
set total 0.0
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ir_routed: $name of the power file is not in the layout"
    }
    if {![string is double -strict $watts]} {
        error "ir_routed: cannot read the power of $name: $line"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
    incr lines
}
close $handle
set instances [llength [$block getInsts]]
if {$lines != $instances} {
    error "ir_routed: the power file has $lines instances and the layout $instances"
}

# SOURCES
# The partition is fed over its M6 supply pins, as the top feeds it.
source [file join [file dirname [info script]] pin_sources.tcl]

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $::env(REPORT) w]
puts $report "POWER [format %.4g $total]"
foreach net {VDD VSS} volts [list $supply 0.0] {
    set sources [file rootname $::env(REPORT)]_$net.vsrc
    set count [write_sources $net $sources $volts]
    sta::with_output_to_variable text {analyze_power_grid -net $net -vsrc $sources}
    puts $text
    if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> drop]} {
        error "ir_routed: no worst drop for $net"
    }
    puts "$net fed at $count points"
    puts $report "IR $net [format %.3f [expr {100.0 * $drop / $supply}]]"
}
puts $report "SOURCE own-routed"
close $report
