source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]
set block [ord::get_db_block]

# trunk loads
# a trunk wire runs far on Metal4 and Metal5, and into a small buffer it can break the antenna
# ratio, which the router then mends by moving the net to the lower layers. The smallest buffers
# that the tree builder put on trunk nets are sized up to double their gate area or more.
set trunk_buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set resized 0
foreach net [clock_trunk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getName] in $::env(CLOCK_TRUNK_SMALL_BUFFERS)
         && ![$inst isDoNotTouch] } {
      $inst swapMaster $trunk_buffer
      incr resized
    }
  }
}
puts "clock trunks: $resized small buffers on trunk nets sized up to $::env(CLOCK_TRUNK_BUFFER)"

# trim on a global route
# the tree builder builds the local trees below the taps and early points, and where it balances
# them it puts cells on the distribution's own nets too, but the groups behind the clock gates still
# land apart by tens of picoseconds (0.261 to 0.289 ns of skew before the trim in runs T12 to T14).
# The trim judges the tree on a global route, with estimates from the extraction rules, by the
# arrivals at the registers of clk without the derates at the slow corner, and takes one step at a
# time: on the clock path of the earliest register a delay buffer in front of one of its cells, or a
# cell one size smaller, and on that of the latest register a cell one size larger. Each step is
# tried and taken back, and the one that cuts the cost most is kept: the skew, with a macro lead over
# its drivers outside the trim's window or a capture lead below its floor counted ten times over. The
# clock paths of such macros offer the same steps, a macro clock that leads by too much (and the
# macro's own clock pin) those of the earliest register and one that leads too little those of the
# latest. The trim ends when no step cuts the cost by the least step.
set_extraction_rules_file $::env(RCX_RULES)
set ::clock_tree_built 1
lassign [split $::env(CLOCK_TRIM_ROUTING_LAYERS) -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK A_CLK} } {
      return $iterm
    }
  }
  return ""
}

proc sta_pin { iterm } {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# the cells on a clock pin's path up to the hubs of the distribution: buffers, inverters and gates
proc clock_path { pin } {
  set block [ord::get_db_block]
  set cells {}
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" || [regexp $::env(CLOCK_TRIM_STOP) [$driver getName]] } {
      break
    }
    lappend cells $driver
    set input [clock_input $driver]
    if { $input eq "" } {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# registers of clk without the macros, each macro's drivers and the registers that capture its data
set memory_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set ::trim_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if { [lsearch -exact $memory_cells [get_cells -of_objects $pin]] < 0 } {
    lappend ::trim_pins $pin
  }
}
set ::trim_macros {}
foreach cell $memory_cells {
  set name [get_full_name $cell]
  set capture {}
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
    set end_cell [get_cells -of_objects $end]
    if { [get_property $end_cell is_sequential] && [lsearch -exact $memory_cells $end_cell] < 0 } {
      lappend capture [get_pins -of_objects $end_cell -filter "is_register_clock == 1"]
    }
  }
  lappend ::trim_macros [list [get_pins $name/A_CLK] [lmap pin [macro_launch_pins $cell] {get_pins $pin}] \
    [lsort -unique $capture]]
}

proc mean_of { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the net that clocks a register pin, to tell the registers' leaves apart
proc leaf_net { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
}

# the first registers of a sorted list that hang on different leaves
proc distinct_leaves { pairs count } {
  set picked {}
  set nets {}
  foreach pair $pairs {
    set net [leaf_net [lindex $pair 1]]
    if { $net ni $nets } {
      lappend nets $net
      lappend picked [lindex $pair 1]
      if { [llength $picked] >= $count } {
        break
      }
    }
  }
  return $picked
}

# the tree on a global route: its cost, skew, the earliest and latest registers on different leaves, the
# lead misses and the macros whose clocks lead by too much or too little. The cost is the skew, plus the
# mean distance of the registers beyond the band round the middle of the arrivals, so that a step that
# brings in one of several groups at an end counts, plus ten times the lead misses.
proc trim_measure {} {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  unset_timing_derate
  report_worst_slack -max > /dev/null
  set pairs {}
  foreach pin $::trim_pins {
    lappend pairs [list [get_property $pin arrival_max_rise] $pin]
  }
  set pairs [lsort -real -index 0 $pairs]
  set min [lindex $pairs 0 0]
  set max [lindex $pairs end 0]
  set middle [expr {($min + $max) / 2}]
  set band $::env(CLOCK_TRIM_BAND)
  set beyond 0.0
  foreach pair $pairs {
    set arrival [lindex $pair 0]
    set beyond [expr {$beyond + max(0.0, $arrival - $middle - $band) + max(0.0, $middle - $band - $arrival)}]
  }
  set beyond [expr {$beyond / [llength $pairs]}]
  set early [distinct_leaves $pairs $::env(CLOCK_TRIM_PATHS)]
  set late [distinct_leaves [lreverse $pairs] $::env(CLOCK_TRIM_PATHS)]
  set miss 0.0
  set early_macros {}
  set late_macros {}
  foreach macro $::trim_macros {
    lassign $macro clock launch capture
    set arrival [get_property $clock arrival_max_rise]
    set lead [expr {[mean_of $launch] - $arrival}]
    set capture_lead [expr {[llength $capture] > 0 ? [mean_of $capture] - $arrival : $lead}]
    if { $lead > $::env(CLOCK_LEAD_MAX) } {
      lappend early_macros $clock
    } elseif { $lead < $::env(CLOCK_LEAD_MIN) || $capture_lead < $::env(CLOCK_CAPTURE_LEAD_MIN) } {
      lappend late_macros $clock
    }
    set miss [expr {$miss + max(0.0, $::env(CLOCK_LEAD_MIN) - $lead) + max(0.0, $lead - $::env(CLOCK_LEAD_MAX))
      + max(0.0, $::env(CLOCK_CAPTURE_LEAD_MIN) - $capture_lead)}]
  }
  source $::env(PROJECT_SDC)
  set skew [expr {$max - $min}]
  return [list [expr {$skew + $beyond + 10 * $miss}] $skew $early $late $miss $early_macros $late_macros]
}

proc sized { inst step } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $name -> family size] } {
    return ""
  }
  set sizes $::env(CLOCK_TRIM_SIZES)
  set index [expr {[lsearch -exact $sizes $size] + $step}]
  if { $index < 0 || $index >= [llength $sizes] } {
    return ""
  }
  return ${family}_[lindex $sizes $index]
}

set ::trim_count 0
set ::trim_kept 0
proc apply_step { step } {
  lassign $step kind inst cell
  set block [ord::get_db_block]
  if { $kind eq "size" } {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch $touch
  } else {
    incr ::trim_count
    lassign [$inst getLocation] x y
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set buffer [insert_buffer -load_pins [sta_pin [clock_input $inst]] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_trim$::trim_count \
      -net_name clock_trim${::trim_count}_net]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    $inst setDoNotTouch $touch
  }
}

proc step_name { step } {
  lassign $step kind inst cell
  return "[expr {$kind eq "size" ? "size" : "delay before"}] [$inst getName] ($cell)"
}

lassign [trim_measure] cost skew early late miss early_macros late_macros
puts [format "clock trim: start, skew %.3f ns, lead miss %.3f ns at slow on a global route" $skew $miss]
for {set round 1} {$round <= $::env(CLOCK_TRIM_STEPS)} {incr round} {
  set steps {}
  set macro_insts [lmap pin $early_macros {sta::sta_to_db_inst [get_cells -of_objects $pin]}]
  foreach inst [lsort -unique [concat $macro_insts {*}[lmap pin [concat $early $early_macros] {clock_path $pin}]]] {
    if { [clock_input $inst] ne "" } {
      lappend steps [list delay $inst $::env(CLOCK_TRIM_DELAY_CELL)]
    }
    set smaller [sized $inst -1]
    if { $smaller ne "" } {
      lappend steps [list size $inst $smaller]
    }
  }
  foreach inst [lsort -unique [concat {*}[lmap pin [concat $late $late_macros] {clock_path $pin}]]] {
    set larger [sized $inst 1]
    if { $larger ne "" } {
      lappend steps [list size $inst $larger]
    }
  }
  set best ""
  foreach step $steps {
    begin_trial
    apply_step $step
    set result [trim_measure]
    end_trial -undo
    if { $best eq "" || [lindex $result 0] < [lindex $best 1 0] } {
      set best [list $step $result]
    }
  }
  if { $best eq "" || [lindex $best 1 0] > $cost - $::env(CLOCK_TRIM_LEAST) } {
    puts [format "clock trim: no step of %d cuts the cost by %.3f ns" [llength $steps] $::env(CLOCK_TRIM_LEAST)]
    break
  }
  apply_step [lindex $best 0]
  if { [lindex $best 0 0] eq "delay" } {
    incr ::trim_kept
  }
  lassign [trim_measure] cost skew early late miss early_macros late_macros
  puts [format "clock trim: step %d, %s: skew %.3f ns, cost %.3f, lead miss %.3f ns" $round \
    [step_name [lindex $best 0]] $skew $cost $miss]
}
puts [format "clock trim: kept skew %.3f ns at slow on a global route, %d delay buffers" $skew $::trim_kept]

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
