# trim of the clock tree on the routed layout's extracted parasitics, in the routed-stage ECO
# the trim after the tree judges it on a global route, and sign-off's extraction has put the skew
# 0.028 ns above the global route's (run T14: 0.211 against 0.239 ns), mostly at the far strip and
# the far arms. This step takes the clock arrivals at the registers of clk without the derates at the
# slow corner on the parasitics that the ECO stage extracted, and sizes one clock buffer or inverter at
# a time one size up or down: on the clock paths of the earliest registers a cell one size smaller, on
# those of the latest registers a cell one size larger, and for the worst setup paths of clk at the
# slow corner (with the derates) a cell one size smaller on the capturing clock's path or one size
# larger on the launching clock's. Each step is tried on the standing parasitics of its nets and taken
# back, and the one that cuts the cost most is kept. The cost counts ten times the skew above
# ROUTED_CLOCK_SKEW_AIM, ten times a macro lead over its drivers outside ROUTED_CLOCK_LEAD_MIN to
# ROUTED_CLOCK_LEAD_MAX or a lead over its capturing registers below ROUTED_CLOCK_CAPTURE_LEAD_MIN,
# five times the worst setup slack below ROUTED_CLOCK_SETUP_AIM, and a tenth of the skew. The sized
# cells are legalized and their nets routed again with the ECO's other changes, the ECO's repairs
# take the hold that the steps cost, and the ECO's extraction after routing judges the result.
source [file join [file dirname [info script]] clock_arrival.tcl]

proc routed_trim_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffers and inverters on a clock pin's path up to the port
proc routed_trim_path { pin } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set cells {}
  while { $net ne "NULL" } {
    set driver [routed_trim_driver $net]
    if { $driver eq "" } {
      break
    }
    if { [regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]] } {
      lappend cells $driver
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} } {
        set input $iterm
      }
    }
    if { $input eq "" } {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

proc routed_trim_size { inst step } {
  if { ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size] } {
    return ""
  }
  set sizes {1 2 4 8 16}
  set index [expr {[lsearch -exact $sizes $size] + $step}]
  if { $index < 0 || $index >= [llength $sizes] } {
    return ""
  }
  return ${family}_[lindex $sizes $index]
}

proc routed_trim_swap { inst master } {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $touch
}

proc routed_trim_mean { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# cost, skew, the earliest and latest registers of clk, and the macro clocks that lead too much or too
# little
proc routed_trim_measure {} {
  unset_timing_derate
  report_worst_slack -max > /dev/null
  set pairs {}
  foreach pin $::routed_trim_pins {
    lappend pairs [list [get_property $pin arrival_max_rise] $pin]
  }
  set pairs [lsort -real -index 0 $pairs]
  set early {}
  set late {}
  foreach pair [lrange $pairs 0 [expr {$::env(ROUTED_CLOCK_TRIM_PATHS) - 1}]] {
    lappend early [lindex $pair 1]
  }
  foreach pair [lrange [lreverse $pairs] 0 [expr {$::env(ROUTED_CLOCK_TRIM_PATHS) - 1}]] {
    lappend late [lindex $pair 1]
  }
  set miss 0.0
  foreach macro $::routed_trim_macros {
    lassign $macro clock launch capture
    set arrival [get_property $clock arrival_max_rise]
    set lead [expr {[routed_trim_mean $launch] - $arrival}]
    set capture_lead [expr {[llength $capture] > 0 ? [routed_trim_mean $capture] - $arrival : $lead}]
    set too_much [expr {max(0.0, $lead - $::env(ROUTED_CLOCK_LEAD_MAX))}]
    set too_little [expr {max(0.0, $::env(ROUTED_CLOCK_LEAD_MIN) - $lead)
      + max(0.0, $::env(ROUTED_CLOCK_CAPTURE_LEAD_MIN) - $capture_lead)}]
    if { $too_much > 0 } {
      lappend early $clock
    } elseif { $too_little > 0 } {
      lappend late $clock
    }
    set miss [expr {$miss + $too_much + $too_little}]
  }
  source $::env(PROJECT_SDC)
  report_worst_slack -max > /dev/null
  set setup [worst_slack -max -corner slow]
  set capture {}
  set launch {}
  # the clock pins of the worst paths' registers and macros; ports have none
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $::env(ROUTED_CLOCK_TRIM_PATHS) \
      -endpoint_path_count 1 -slack_max $::env(ROUTED_CLOCK_SETUP_AIM)] {
    foreach {pin list} [list [$path pin] capture [$path startpoint] launch] {
      if { [get_property $pin is_port] } {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
      if { $clock_pin ne "" } {
        lappend $list [lindex $clock_pin 0]
      }
    }
  }
  set skew [expr {[lindex $pairs end 0] - [lindex $pairs 0 0]}]
  set cost [expr {10 * max(0.0, $skew - $::env(ROUTED_CLOCK_SKEW_AIM)) + 10 * $miss
    + 5 * max(0.0, $::env(ROUTED_CLOCK_SETUP_AIM) - $setup) + 0.1 * $skew}]
  return [list $cost $skew [concat $early $capture] [concat $late $launch] $miss $setup]
}

# sizes clock cells until no step cuts the cost by the least step; returns the number of cells sized
proc routed_clock_trim {} {
  set memory_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set ::routed_trim_pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if { [lsearch -exact $memory_cells [get_cells -of_objects $pin]] < 0 } {
      lappend ::routed_trim_pins $pin
    }
  }
  set ::routed_trim_macros {}
  foreach cell $memory_cells {
    set name [get_full_name $cell]
    set capture {}
    foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
      set end_cell [get_cells -of_objects $end]
      if { [get_property $end_cell is_sequential] && [lsearch -exact $memory_cells $end_cell] < 0 } {
        lappend capture [get_pins -of_objects $end_cell -filter "is_register_clock == 1"]
      }
    }
    lappend ::routed_trim_macros [list [get_pins $name/A_CLK] [lmap pin [macro_launch_pins $cell] {get_pins $pin}] \
      [lsort -unique $capture]]
  }
  lassign [routed_trim_measure] cost skew early late miss setup
  puts [format "eco clock trim: start, skew %.3f ns, lead miss %.3f ns, setup %+.3f ns at slow on the extracted parasitics" \
    $skew $miss $setup]
  set sized [dict create]
  for {set step 1} {$step <= $::env(ROUTED_CLOCK_TRIM_STEPS)} {incr step} {
    set steps {}
    foreach inst [lsort -unique [concat {*}[lmap pin $early {routed_trim_path $pin}]]] {
      set master [routed_trim_size $inst -1]
      if { $master ne "" } {
        lappend steps [list $inst $master]
      }
    }
    foreach inst [lsort -unique [concat {*}[lmap pin $late {routed_trim_path $pin}]]] {
      set master [routed_trim_size $inst 1]
      if { $master ne "" } {
        lappend steps [list $inst $master]
      }
    }
    set best ""
    foreach candidate $steps {
      lassign $candidate inst master
      set old [[$inst getMaster] getName]
      routed_trim_swap $inst $master
      set result [routed_trim_measure]
      routed_trim_swap $inst $old
      if { $best eq "" || [lindex $result 0] < [lindex $best 1 0] } {
        set best [list $candidate $result]
      }
    }
    if { $best eq "" || [lindex $best 1 0] > $cost - $::env(ROUTED_CLOCK_TRIM_LEAST) } {
      puts [format "eco clock trim: no step of %d cuts the cost by %.3f ns" [llength $steps] $::env(ROUTED_CLOCK_TRIM_LEAST)]
      break
    }
    lassign [lindex $best 0] inst master
    if { ![dict exists $sized [$inst getName]] } {
      dict set sized [$inst getName] [[$inst getMaster] getName]
    }
    routed_trim_swap $inst $master
    lassign [routed_trim_measure] cost skew early late miss setup
    puts [format "eco clock trim: step %d, %s to %s: skew %.3f ns, lead miss %.3f ns, setup %+.3f ns" $step \
      [$inst getName] $master $skew $miss $setup]
  }
  puts [format "eco clock trim: kept skew %.3f ns and setup %+.3f ns on the extracted parasitics, %d cells sized" \
    $skew $setup [dict size $sized]]
  return [dict size $sized]
}
