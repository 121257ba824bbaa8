source [file join [file dirname [info script]] .. common.tcl]
open_stage pdn

# Every flop but the two reset synchronizers' becomes a scan flop of the same
# drive and threshold. SI stays open until the chains are stitched after
# placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
set kept 0
foreach inst $flops {
    set name [$inst getName]
    if {[regexp {^u_reset[./]u_(core|fabric)_sync[./]stage[12](\\?\[\d+\\?\])?(\$|$)} $name]} {
        incr kept
        continue
    }
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"

# The new flops join the supply nets here, so that the placed databases are
# whole for the drop estimate, and no later stage has to.
global_connect

save_stage scan_swap
