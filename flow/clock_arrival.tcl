proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if { [regexp {\(\w+ \^\) r (-?\d[\d.]*):(-?\d[\d.]*)} $text -> early late] } {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# clock pins of the registers that launch into a macro's data and control inputs
proc macro_launch_pins { inst } {
  set launch {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { [get_property $pin is_clock] || ![regexp {/A_(ADDR|DIN|MEN|WEN|REN)} [get_full_name $pin]] } {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only] {
      if { [get_property $start is_register_clock] } {
        dict set launch [get_full_name $start] 1
      }
    }
  }
  return [dict keys $launch]
}

proc launch_arrival { inst corner } {
  set total 0.0
  set count 0
  foreach pin [macro_launch_pins $inst] {
    set arrival [clock_arrival [get_pins $pin] $corner]
    if { $arrival ne "" } {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

# how much earlier the macro is clocked than the mean of its launching registers
proc macro_clock_lead { inst corner } {
  set launch [launch_arrival $inst $corner]
  set macro [clock_arrival [get_pins -of_objects $inst -filter "name == A_CLK"] $corner]
  if { $launch eq "" || $macro eq "" } {
    return ""
  }
  return [expr {$launch - $macro}]
}
