source [file join [file dirname [info script]] .. common.tcl]
open_stage pins

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SWAP
# Each DFFHQNx1..x3 becomes the SDFH of the same size and Vt under the same
# name, so that registers still pair with the RTL. The instance is made anew
# because the scan flop has two more pins. SE goes to scan_en now, and SI is
# left open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "scan_swap.tcl: flops without a scan twin: [lrange $left 0 9]"
}
puts "Swapped $swapped flops for scan flops"

save_stage scan_swap
