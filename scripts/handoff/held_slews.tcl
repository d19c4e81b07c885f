source [file join [file dirname [info script]] session.tcl]
read_sdc $::env(HANDOFF_CHECK_SDC)

# gates with inputs held by tie cells or case analysis
proc held {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

set outputs {}
set arcs {}
foreach instance [get_cells *] {
  set inputs [lmap pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    if {![held $pin]} continue
    set pin
  }]
  if {![llength $inputs]} continue
  foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[held $output]} continue
    lappend outputs $output
    foreach input $inputs {
      lappend arcs [list $instance [get_property $input lib_pin_name] [get_property $output lib_pin_name]]
    }
  }
}

# early slews that only the held arcs give
# The sign-off timer, which runs this script, lets the arc from a held input set the early slew of the
# output, and the router's timer leaves that arc out. Where the held arc gives the least slew, its value
# is kept for the model step to assign. It does not move with the slews at the ports, because a held
# input never switches.
set before [lmap pin $outputs { list [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] }]
foreach arc $arcs {
  lassign $arc instance from to
  set_disable_timing -from $from -to $to $instance
}

set stream [open $::env(HANDOFF_HELD_SLEWS) w]
set count 0
foreach pin $outputs slews $before {
  foreach edge {rise fall} slew $slews {
    if {$slew < [get_property $pin slew_min_$edge] - 1e-4} {
      puts $stream "set_assigned_transition -min -$edge [format %.6f $slew] \[get_pins {[get_full_name $pin]}\]"
      incr count
    }
  }
}
close $stream
puts "held slews: $count early slews set by held inputs, at [llength $outputs] outputs of gates with held inputs"
