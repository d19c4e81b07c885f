foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
source [file join [file dirname [info script]] annotation.tcl]
check_annotation $::env(HANDOFF_ANNOTATION)

read_sdc $::env(HANDOFF_MODEL_SDC)
read_sdc $::env(HANDOFF_HELD_SLEWS)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_TOP) $::env(HANDOFF_RAW_LIBERTY)

# latency that the bounds leave out
# A check under set_max_delay -ignore_clock_latency counts no clock latency, but the model states it
# against the clock port with the insertion delay taken off. That latency is measured at every clock
# slew of the model's tables, so that latency_arcs.py can add it back.
proc latency_lost {port} {
  set ends {}
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_path_delay]} continue
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} continue
    set latency [expr {([$clock_path arrival] - [$end target_clk_delay]) * 1e9}]
    dict lappend ends [get_name [$end target_clk]] [list [expr {[$end slack] * 1e9}] $latency]
  }

  # the model credits each register with its own clock latency, so the port's arc comes from the
  # register that is worst after that credit, while the bound comes from the register with the
  # least slack; the arc rises by the difference, which is the largest latency only where one
  # register is worst both ways
  set lost {}
  dict for {clock pairs} $ends {
    set least [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set credited [tcl::mathfunc::min {*}[lmap pair $pairs {expr {[lindex $pair 0] + [lindex $pair 1]}}]]
    if {$credited - $least > 1e-4} { dict set lost $clock [expr {$credited - $least}] }
  }
  return $lost
}

set sources {}
foreach clock [all_clocks] { foreach pin [get_property $clock sources] { lappend sources [get_full_name $pin] } }
set bounded {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources && [dict size [latency_lost $port]]} { lappend bounded $port }
}

set stream [open $::env(HANDOFF_RAW_LIBERTY)]
set model [read $stream]
close $stream
set slews {}
foreach {match index} [regexp -all -inline {variable_1 : related_pin_transition;[^\}]*?index_1\("([^"]*)"\)} $model] {
  foreach slew [split $index ,] { if {$slew ni $slews} { lappend slews $slew } }
}

set stream [open $::env(HANDOFF_LATENCIES) w]
foreach slew $slews {
  set_input_transition $slew [get_ports $sources]
  foreach port $bounded {
    dict for {clock latency} [latency_lost $port] {
      puts $stream [join [list [get_full_name $port] $clock $slew [format %.5f $latency]] \t]
    }
  }
}
close $stream
puts "latencies: [llength $bounded] ports under bounds that ignore clock latency, [llength $slews] clock slews"
