source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]
set block [ord::get_db_block]
set lead $::env(MACRO_CLOCK_LEAD)
set tap_buffer [lindex $::env(MACRO_CLOCK_BUFFERS) end]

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
estimate_parasitics -placement

proc driver_term { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc sta_pin { iterm } {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc input_terms { net } {
  set terms {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend terms $iterm
    }
  }
  return $terms
}

proc load_count { net } {
  return [llength [input_terms $net]]
}

# where a buffer at a tap stands: at the tap's driver, or at the block's clock pin
proc tap_location { net } {
  set driver [driver_term $net]
  if { $driver ne "" } {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nets above a clock pin that carry the same edge, up to the output of the nearest clock gate
# or the clock port
proc clock_taps { net } {
  set taps {}
  set inverted 0
  while { $net ne "NULL" } {
    set driver [driver_term $net]
    if { $driver eq "" } {
      if { !$inverted && [llength [$net getBTerms]] > 0 } {
        lappend taps $net
      }
      break
    }
    if { !$inverted } {
      lappend taps $net
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [[$inst getMaster] isSequential] || [llength $inputs] != 1 } {
      break
    }
    if { [string match *inv* [[$inst getMaster] getName]] } {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $taps
}

# hangs a clock pin on a buffer from the tap above it that brings the measured time nearest
# the target: one buffer at the tap or midway, or for a long way a feed buffer at the tap and
# the other beside the pin, all within the slew limit at the pin. Where the measure is slow, a
# screen of a quick measure and its target ranks every candidate first, and the measure judges
# the best few.
proc hang_clock_pin { clock_term measure target {screen {}} } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells $::env(MACRO_CLOCK_BUFFERS)
  set old_net [$clock_term getNet]
  set taps [clock_taps $old_net]
  set buffer [insert_buffer -load_pins [sta_pin $clock_term] -buffer_cell [lindex $cells end] \
    -buffer_name clock_tap -net_name clock_tap]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set buffer_input [$buffer_inst findITerm A]
  lassign [$clock_term getAvgXY] found pin_x pin_y

  set best ""
  set screened {}
  foreach tap $taps {
    if { [load_count $tap] >= 8 && $tap ne [$buffer_input getNet] } {
      continue
    }
    $buffer_input disconnect
    $buffer_input connect $tap
    lassign [tap_location $tap] tap_x tap_y
    set layouts [list [list $tap_x $tap_y] [list [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]]]
    if { abs($tap_x - $pin_x) + abs($tap_y - $pin_y) > [ord::microns_to_dbu $::env(MACRO_CLOCK_FEED_DISTANCE)] } {
      foreach feed_cell [lrange $cells 1 end] {
        lappend layouts [list $pin_x $pin_y $feed_cell]
      }
    }
    foreach layout $layouts {
      lassign $layout x y feed_cell
      $buffer_inst setLocation $x $y
      if { $feed_cell ne "" } {
        set feed [insert_buffer -load_pins [sta_pin $buffer_input] -buffer_cell $feed_cell \
          -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
          -buffer_name clock_feed -net_name clock_feed]
      }
      foreach cell $cells {
        $buffer_inst swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set slow_edge [expr {[get_property [sta_pin $clock_term] slew_max] > $::env(MACRO_CLOCK_SLEW)}]
        if { $screen ne "" } {
          lassign $screen quick quick_target
          lappend screened [list $tap $cell $layout [expr {abs([{*}$quick] - $quick_target) + 10 * $slow_edge}]]
          continue
        }
        set miss [expr {abs([{*}$measure] - $target) + 10 * $slow_edge}]
        if { $best eq "" || $miss < [lindex $best 3] } {
          set best [list $tap $cell $layout $miss]
        }
      }
      if { $feed_cell ne "" } {
        set feed_net [$buffer_input getNet]
        odb::dbInst_destroy [$block findInst [get_full_name $feed]]
        odb::dbNet_destroy $feed_net
        $buffer_input connect $tap
      }
    }
  }

  # the screen's best candidates, judged by the measure
  set judged [expr {$screen eq "" ? {} : [lrange [lsort -real -index 3 $screened] 0 [expr {[lindex $screen 2] - 1}]]}]
  foreach candidate $judged {
    lassign $candidate tap cell layout
    lassign $layout x y feed_cell
    $buffer_input disconnect
    $buffer_input connect $tap
    $buffer_inst setLocation $x $y
    $buffer_inst swapMaster [$db findMaster $cell]
    if { $feed_cell ne "" } {
      lassign [tap_location $tap] tap_x tap_y
      set feed [insert_buffer -load_pins [sta_pin $buffer_input] -buffer_cell $feed_cell \
        -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
        -buffer_name clock_feed -net_name clock_feed]
    }
    estimate_parasitics -placement
    set slow_edge [expr {[get_property [sta_pin $clock_term] slew_max] > $::env(MACRO_CLOCK_SLEW)}]
    set miss [expr {abs([{*}$measure] - $target) + 10 * $slow_edge}]
    if { $best eq "" || $miss < [lindex $best 3] } {
      set best [list $tap $cell $layout $miss]
    }
    if { $feed_cell ne "" } {
      set feed_net [$buffer_input getNet]
      odb::dbInst_destroy [$block findInst [get_full_name $feed]]
      odb::dbNet_destroy $feed_net
      $buffer_input connect $tap
    }
  }

  lassign $best tap cell layout
  lassign $layout x y feed_cell
  $buffer_input disconnect
  $buffer_input connect $tap
  $buffer_inst setLocation $x $y
  $buffer_inst swapMaster [$db findMaster $cell]
  set buffers [list $buffer]
  if { $feed_cell ne "" } {
    lassign [tap_location $tap] tap_x tap_y
    lappend buffers [insert_buffer -load_pins [sta_pin $buffer_input] -buffer_cell $feed_cell \
      -location [list [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]] \
      -buffer_name clock_feed -net_name clock_feed]
  }
  if { [load_count $old_net] == 0 } {
    set old_buffer [[driver_term $old_net] getInst]
    $old_buffer setDoNotTouch 0
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $old_net
  }
  set_dont_touch $buffers
  estimate_parasitics -placement
  return [list $tap $buffers]
}

# macros and the clock ports above them
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set headroom_ports {}
foreach inst $macros {
  set net [lindex [clock_taps [[$inst findITerm A_CLK] getNet]] end]
  foreach bterm [$net getBTerms] {
    if { $bterm ni $headroom_ports } {
      lappend headroom_ports $bterm
    }
  }
}

# headroom above the tree
# a clock gate far from the clock pin may not get early enough for its macro, and its registers
# would then stay late by part of the delay buffers. A chain of buffers between the clock port and
# the tree gives the gates and macro taps earlier points to hang from.
set count_headroom $::env(MACRO_CLOCK_HEADROOM)
set headroom {}
foreach bterm $headroom_ports {
  set location [lmap value [tap_location [$bterm getNet]] {ord::dbu_to_microns $value}]
  set loads [lmap iterm [input_terms [$bterm getNet]] {sta_pin $iterm}]
  for {set i 0} {$i < $count_headroom} {incr i} {
    set buffer [insert_buffer -load_pins $loads -buffer_cell $tap_buffer -location $location \
      -buffer_name clock_headroom -net_name clock_headroom]
    lappend headroom [$block findInst [get_full_name $buffer]]
    set loads [get_pins [get_full_name $buffer]/A]
  }
}
estimate_parasitics -placement

# macro clock taps
# the macro inputs hold longer than a scan flop's clock to output, so each macro is clocked
# earlier than the registers that launch into it. Behind a clock gate the gate output is the
# highest tap. Where that is still too late, the gate's other loads are delayed by a buffer at a
# time, and the gate itself moves up the tree by as much, so its registers keep their arrival. The
# gate moves as well where the macro's tap alone has moved its registers; in run L20 it did not, and
# the 0.157 ns that the tap added to lane 5 set the latest registers of the block.
foreach inst $macros {
  set macro [sta::find_instance [$inst getName]]
  set launch [launch_arrival $macro slow]
  lassign [hang_clock_pin [$inst findITerm A_CLK] [list macro_clock_lead $macro slow] $lead] tap buffers

  set gate ""
  if { [driver_term $tap] ne "" } {
    set gate [[driver_term $tap] getInst]
  }
  set gated [expr {$gate ne "" && [llength [lsearch -all [lmap iterm [$gate getITerms] {$iterm isInputSignal}] 1]] > 1}]
  set delays {}
  while { $gated && [llength $delays] < 3 && [macro_clock_lead $macro slow] < $lead - 0.05 } {
    set others {}
    foreach iterm [$tap getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getInst] getName] ni [lmap buffer $buffers {get_full_name $buffer}] } {
        lappend others [sta_pin $iterm]
      }
    }
    lappend delays [insert_buffer -load_pins $others -buffer_cell $tap_buffer \
      -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
  }
  set shift [expr {[launch_arrival $macro slow] - $launch}]
  if { [llength $delays] > 0 || ($gated && abs($shift) > $::env(CLOCK_BRANCH_TOLERANCE)) } {
    if { [llength $delays] > 0 } {
      set_dont_touch $delays
    }
    set gate_clock [$gate findITerm CLK]
    set gate_arrival [clock_arrival [sta_pin $gate_clock] slow]
    set shift [expr {[launch_arrival $macro slow] - $launch}]
    lassign [hang_clock_pin $gate_clock [list clock_arrival [sta_pin $gate_clock] slow] \
      [expr {$gate_arrival - $shift}]] gate_tap gate_buffers
    puts [format "macro clock: gate %s on %s, %.3f ns at slow for a target of %.3f ns" [$gate getName] \
      [$gate_tap getName] [clock_arrival [sta_pin $gate_clock] slow] [expr {$gate_arrival - $shift}]]
  }
  puts [format "macro clock: %s on %s, %d delay buffers, lead %.3f ns slow, %.3f ns fast, launch moved %.3f ns" \
    [$inst getName] [$tap getName] [llength $delays] [macro_clock_lead $macro slow] \
    [macro_clock_lead $macro fast] [expr {[launch_arrival $macro slow] - $launch}]]
}

# unused headroom
# buffers at the top of the chain that no gate or macro hangs from come out again, so the tree is
# only as much later as the farthest gate needs
foreach bterm $headroom_ports {
  set removed 0
  while { 1 } {
    set loads [lmap iterm [input_terms [$bterm getNet]] {$iterm getInst}]
    if { [llength $loads] != 1 || [lindex $loads 0] ni $headroom } {
      break
    }
    set headroom [lsearch -all -inline -not -exact $headroom [lindex $loads 0]]
    remove_buffers [get_cells [[lindex $loads 0] getName]]
    incr removed
  }
  puts "macro clock: [expr {$count_headroom - $removed}] of $count_headroom headroom buffers kept below [$bterm getName]"
}
if { [llength $headroom] > 0 } {
  set_dont_touch [lmap inst $headroom {get_cells [$inst getName]}]
}
estimate_parasitics -placement

# branch balance
# the gated branches hang at different depths, and the delay buffers that clock a weight macro early
# slow the registers behind the same gate. Each gate whose registers' mean arrival lies off the mean
# of its clock is hung again from the tap that brings them nearest it: later from a buffer below its
# tap, earlier from a tap higher up where one exists. Placement estimates ranked the branches of run
# L20 unlike its extracted layout (rank correlation 0.69) and a global route like it (0.83), so each
# candidate tap is judged on a global route.
proc is_clock_gate { inst } {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# registers below a net down to the next clock gates, and those gates
proc clock_subtree { net } {
  set registers {}
  set gates {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [input_terms $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        } elseif { [is_clock_gate $inst] } {
          lappend gates $inst
        } elseif { [$master isSequential] } {
          lappend registers $iterm
        } else {
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set nets $next
  }
  return [list $registers $gates]
}

# branches of a clock: pin to hang and its registers. At the top level a branch is a gate on the
# ungated tree with every register below it, nested gates included; at the gate level each gate
# with the registers that it clocks itself.
proc clock_branches { port level } {
  set branches {}
  lassign [clock_subtree [[[ord::get_db_block] findBTerm $port] getNet]] root gates
  while { [llength $gates] > 0 } {
    set gate [lindex $gates 0]
    set gates [lrange $gates 1 end]
    lassign [clock_subtree [[$gate findITerm GCLK] getNet]] registers below
    if { $level eq "top" } {
      set nested $below
      while { [llength $nested] > 0 } {
        lassign [clock_subtree [[[lindex $nested 0] findITerm GCLK] getNet]] more deeper
        lappend registers {*}$more
        set nested [concat [lrange $nested 1 end] $deeper]
      }
    } else {
      lappend gates {*}$below
    }
    if { [llength $registers] > 0 } {
      lappend branches [list [$gate findITerm CLK] $registers]
    }
  }
  return [list $root $branches]
}

proc input_terms_of { inst } {
  set terms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend terms $iterm
    }
  }
  return $terms
}

proc mean_arrival { terms } {
  set total 0.0
  foreach iterm $terms {
    set total [expr {$total + [clock_arrival [sta_pin $iterm] slow]}]
  }
  return [expr {$total / [llength $terms]}]
}

# mean arrival of registers on a global route; each candidate tap is judged so
proc routed_mean { registers } {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set mean [mean_arrival $registers]
  estimate_parasitics -placement
  return $mean
}

# offset of each branch from its clock's mean on a global route, in branch order
proc branch_offsets { root branches } {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set all $root
  foreach branch $branches {
    lappend all {*}[lindex $branch 1]
  }
  set target [mean_arrival $all]
  set offsets [lmap branch $branches {expr {[mean_arrival [lindex $branch 1]] - $target}}]
  estimate_parasitics -placement
  return [list $target $offsets]
}

# the flow's global route settings name the signal layers, which this stage does not keep
lassign [split $::env(CLOCK_BALANCE_ROUTING_LAYERS) -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
set tolerance $::env(CLOCK_BRANCH_TOLERANCE)
foreach clock {clk ring_clk} {
  foreach level $::env(CLOCK_BALANCE_LEVELS) {
    lassign [clock_branches $clock $level] root branches
    if { [llength $branches] == 0 } {
      continue
    }
    lassign [branch_offsets $root $branches] target offsets
    set moved 0
    foreach branch $branches offset $offsets {
      lassign $branch pin registers
      if { abs($offset) <= $tolerance } {
        continue
      }
      # a gate hung before this one may have moved it
      set offset [expr {[routed_mean $registers] - $target}]
      if { abs($offset) <= $tolerance } {
        continue
      }
      set quick_target [expr {[mean_arrival $registers] - $offset}]
      hang_clock_pin $pin [list routed_mean $registers] $target \
        [list [list mean_arrival $registers] $quick_target $::env(CLOCK_BALANCE_CANDIDATES)]
      puts [format "clock branch: %s %s level, %s with %d registers %+.3f ns off %.3f, now %+.3f" $clock \
        $level [[$pin getInst] getName] [llength $registers] $offset $target \
        [expr {[routed_mean $registers] - $target}]]
      incr moved
    }
    puts "clock branch: $clock $level level, $moved of [llength $branches] gates hung again"
  }
}
lassign [clock_branches clk gate] root branches
lassign [branch_offsets $root $branches] target offsets
puts [format "clock branch: clk, gate branches from %+.3f to %+.3f ns off the mean on a global route" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# macro taps again
# the branches move the registers that launch into the macros, and placement estimates put the
# leads of run T8 0.04 to 0.11 ns below extraction (snapshot macros 0.81 ns extracted), so each
# lead is judged on a global route, which came within 0.03 to 0.07 ns of extraction there
proc routed_lead { macro } {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set value [macro_clock_lead $macro slow]
  estimate_parasitics -placement
  return $value
}

foreach inst $macros {
  set macro [sta::find_instance [$inst getName]]
  set lead_now [routed_lead $macro]
  if { abs($lead_now - $lead) <= $tolerance } {
    continue
  }
  set quick_target [expr {[macro_clock_lead $macro slow] - ($lead_now - $lead)}]
  hang_clock_pin [$inst findITerm A_CLK] [list routed_lead $macro] $lead \
    [list [list macro_clock_lead $macro slow] $quick_target $::env(CLOCK_BALANCE_CANDIDATES)]
  puts [format "macro clock: %s hung again, lead %.3f ns, now %.3f ns slow on a global route" [$inst getName] \
    $lead_now [routed_lead $macro]]
}
estimate_parasitics -placement

# capture leads
# a macro read takes about 6.85 ns of the 7.143 ns cycle, so each macro's clock must lead the registers
# that capture its read data, timed at the slow corner with the derates and the common path credit.
# Where the lead is short, the gate that clocks those registers gets one delay buffer at a time at its
# output, since the registers' own loads have time to spare.
# lead with the parasitics of the moment, and the register at the end of the worst read
proc capture_lead_now { macro } {
  set name [get_full_name $macro]
  set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set path_end [lindex [find_timing_paths -path_delay max -from [get_pins $name/A_CLK] -group_path_count 1] 0]
  set capture_pin [get_full_name [$path_end pin]]
  set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
  set capture [expr {[$path_end data_required_time] - $period + $::env(CLOCK_SETUP_UNCERTAINTY) * 1e-9
    + [$path_end margin]}]
  return [list [expr {$capture * 1e9 - $clock_arrival}] $capture_pin]
}

proc capture_lead { macro } {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set result [capture_lead_now $macro]
  estimate_parasitics -placement
  return $result
}

proc capture_lead_value { macro } {
  return [lindex [capture_lead $macro] 0]
}

proc capture_lead_quick { macro } {
  return [lindex [capture_lead_now $macro] 0]
}

# the clock gate above a register: the driver of the highest net that carries its edge
proc register_gate { pin_name } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set taps [clock_taps [[$inst findITerm CLK] getNet]]
  set driver [driver_term [lindex $taps end]]
  if { $driver eq "" || ![is_clock_gate [$driver getInst]] } {
    return ""
  }
  return [$driver getInst]
}

# a macro whose lead is short is first hung again from the tap that brings its lead nearest a little
# above the target, because in run L36 snapshot macro 0 had no tap near its lead over the drivers and
# four delay buffers put its word registers 0.46 ns after the mean of clk
set capture_target $::env(MACRO_CAPTURE_LEAD)
set capture_buffer [lindex $::env(MACRO_CLOCK_BUFFERS) 0]
foreach inst $macros {
  set macro [sta::find_instance [$inst getName]]
  lassign [capture_lead $macro] lead_before capture_pin
  set hung_target [expr {$capture_target + $::env(MACRO_CAPTURE_HANG_MARGIN)}]
  if { $lead_before < $capture_target } {
    set quick_target [expr {[capture_lead_quick $macro] - ($lead_before - $hung_target)}]
    hang_clock_pin [$inst findITerm A_CLK] [list capture_lead_value $macro] $hung_target \
      [list [list capture_lead_quick $macro] $quick_target $::env(CLOCK_BALANCE_CANDIDATES)]
  }
  lassign [capture_lead $macro] lead_hung capture_pin
  set gate [register_gate $capture_pin]
  set delays {}
  set lead $lead_hung
  while { $gate ne "" && $lead < $capture_target && [llength $delays] < $::env(MACRO_CAPTURE_DELAYS) } {
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [input_terms $output] {sta_pin $iterm}]
    lappend delays [insert_buffer -load_pins $loads -buffer_cell $capture_buffer \
      -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] \
      -buffer_name clock_capture -net_name clock_capture]
    lassign [capture_lead $macro] lead
  }
  if { [llength $delays] > 0 } {
    set_dont_touch $delays
  }
  puts [format "capture lead: %s, %.3f ns, %.3f ns hung again, %.3f ns on a global route at slow with %d delay buffers after %s" \
    [$inst getName] $lead_before $lead_hung $lead [llength $delays] [expr {$gate eq "" ? "no gate" : [$gate getName]}]]
}
estimate_parasitics -placement

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
