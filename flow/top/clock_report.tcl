# Registers that capture from an input port or launch to an output port,
# other than through a delay bound.
proc port_registers {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [$pin instance]
    if {![$pin is_top_level_port] && [get_property $inst is_sequential]} {
      dict set found [get_full_name $inst] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $found]
}

# Mean arrival of every register of a clock, and how far the port
# registers lie from it, at each loaded corner.
proc report_port_arrival {clock file} {
  set ports {}
  foreach name [port_registers] {
    dict set ports $name 1
  }
  set out [open $file a]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $pins {
      if {[dict exists $ports [get_full_name [$pin instance]]]} {
        incr count
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts $out [format "%s %s: %d registers, mean %.1f, spread %.1f to %.1f; %d port registers, farthest %.1f from the mean (%s)" \
      $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $count $worst $worst_pin]
  }
  close $out
}
