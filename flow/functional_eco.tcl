source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] fastroute.tcl]
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
set hold_margin $::env(ROUTED_HOLD_MARGIN)

proc extract { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc hold_ends_below { margin } {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict size $ends]
}

proc findings { label } {
  global hold_margin
  foreach corner {slow fast} {
    puts [format "eco %s: %-4s setup wns %7.3f tns %8.3f, hold wns %7.3f tns %8.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set found [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [hold_ends_below $hold_margin] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_feco_antennas_$label.log]]
  puts "eco $label: setup ends below 0 [dict get $found setup], hold ends below $hold_margin ns\
    [dict get $found hold], max slew [dict get $found slew], max capacitance [dict get $found capacitance],\
    max fanout [dict get $found fanout], antenna nets [dict get $found antennas]"
  return $found
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}

# cells of the start go back where they were and are locked while the new and resized ones are
# legalized
proc legalize { start } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] } {
      continue
    }
    lassign [dict get $start $name] master location status
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [$inst getLocation] ne $location } {
      $inst setLocation {*}$location
    }
    if { $status ni {LOCKED FIRM COVER} } {
      $inst setPlacementStatus LOCKED
      lappend held $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_feco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}

# nets whose pins changed, or whose cells moved or were resized, lose their wires and are routed again
set rerouted [dict create]
proc reroute_changed { before pins_before } {
  global rerouted route_args
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master location
      if { [[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location } {
        continue
      }
    } elseif { [[$inst getMaster] isFiller] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    dict set rerouted $name 1
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  for { set round 1 } { $round <= 3 && [check_antennas] > 0 } { incr round } {
    set state [cell_state]
    repair_antennas
    legalize $state
    detailed_route {*}$route_args
  }
  return [dict size $touched]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    error "eco: no net $name"
  }
  return $net
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc net_or_new { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# start
extract 6_feco_start
findings start
set initial [cell_state]
remove_fillers
set before [cell_state]
set pins_before [net_pins]
global_route -start_incremental

# a net that the edits name and the start lacks must be driven by a new cell, so that a misspelt
# name cannot become a floating net
set made {}
foreach cell $::eco_cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    if { [[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT" } {
      lappend made $net
    }
  }
}
foreach flop $::eco_flops {
  lappend made [lindex $flop 2]
}
foreach net $made {
  if { [$block findNet $net] ne "NULL" } {
    error "eco: net $net that the edits make is in the start already"
  }
}
foreach cell $::eco_cells {
  foreach {pin net} [lindex $cell 2] {
    if { [$block findNet $net] eq "NULL" && $net ni $made } {
      error "eco: net $net is neither in the start nor made by the edits"
    }
  }
}
foreach move $::eco_moves {
  find_inst [lindex $move 0]
}

# cells and registers
set new_cells {}
foreach cell $::eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    connect $inst $pin [net_or_new $net]
  }
  lappend new_cells $inst
}
foreach move $::eco_moves {
  lassign $move name pin net
  connect [find_inst $name] $pin [find_net $net]
}

set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set new_flops {}
foreach flop $::eco_flops {
  lassign $flop name data output clock reset
  set inst [odb::dbInst_create $block $scan_master $name]
  connect $inst D [find_net $data]
  connect $inst Q [net_or_new $output]
  lappend new_flops [list $inst $clock $reset]
  lappend new_cells $inst
}

# a start place for each new cell: beside the cell that the edits name, or else at the median of
# the drivers of its inputs and the loads of its outputs, so that legalization puts it beside the
# logic it joins
proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc joined_place { inst placed } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || ![dict exists $placed [$neighbour getName]] } {
        continue
      }
      if { $output || [$other isOutputSignal] } {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [median $xs] [median $ys]]
}

set placed $before
set hinted [dict create]
foreach hint $::eco_near {
  lassign $hint name beside
  set inst [find_inst $name]
  $inst setLocation {*}[[find_inst $beside] getLocation]
  $inst setPlacementStatus PLACED
  dict set placed $name {}
  dict set hinted $name {}
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst $new_cells {
    if { [dict exists $hinted [$inst getName]] } {
      continue
    }
    set place [joined_place $inst $placed]
    if { $place ne {} } {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] {}
    }
  }
}
foreach inst $new_cells {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    error "eco: no start place for [$inst getName]"
  }
}

# clock, reset and scan of each new register: the clock from the nearest leaf of its clock that has
# room under the fanout limit, and the chain place after the nearest register of that clock
proc leaf_nets { clock } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [string match "clknet_leaf_*_$clock" [$net getName]] } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

proc nearest_tie { place } {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_tiehi" } {
      continue
    }
    set span [distance $place [$inst getLocation]]
    if { $best eq "" || $span < $best_span } {
      set best $inst
      set best_span $span
    }
  }
  return [[$best findITerm L_HI] getNet]
}

set fanout_limit $::env(ECO_CLOCK_LEAF_FANOUT)
foreach entry $new_flops {
  lassign $entry inst clock reset
  set place [$inst getLocation]

  set best ""
  foreach leaf [leaf_nets $clock] {
    if { [llength [$leaf getITerms]] - 1 >= $fanout_limit } {
      continue
    }
    set span [distance $place [driver_place $leaf]]
    if { $best eq "" || $span < $best_span } {
      set best $leaf
      set best_span $span
    }
  }
  if { $best eq "" } {
    error "eco: no leaf of $clock with room for [$inst getName]"
  }
  connect $inst CLK $best

  set before_flop ""
  foreach leaf [leaf_nets $clock] {
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if { $other eq $inst || [[$other getMaster] getName] ne [$scan_master getName] } {
        continue
      }
      set follower ""
      foreach load [[[$other findITerm Q] getNet] getITerms] {
        if { [[$load getMTerm] getName] eq "SCD" } {
          set follower $load
        }
      }
      if { $follower eq "" } {
        continue
      }
      set span [distance $place [$other getLocation]]
      if { $before_flop eq "" || $span < $before_span } {
        set before_flop $other
        set before_span $span
        set before_follower $follower
      }
    }
  }
  if { $before_flop eq "" } {
    error "eco: no chain register of $clock near [$inst getName]"
  }
  connect $inst SCD [[$before_flop findITerm Q] getNet]
  connect $inst SCE [[$before_flop findITerm SCE] getNet]
  $before_follower disconnect
  $before_follower connect [[$inst findITerm Q] getNet]
  if { $reset eq "tie" } {
    connect $inst RESET_B [nearest_tie $place]
  } else {
    connect $inst RESET_B [[[find_inst $reset] findITerm RESET_B] getNet]
  }
  puts "eco: [$inst getName] on [$best getName], chain after [$before_flop getName],\
    reset [[[$inst findITerm RESET_B] getNet] getName]"
}

global_connect
legalize $before
foreach inst $new_cells {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [join [lmap value [$inst getLocation] {format %.2f [ord::dbu_to_microns $value]}]]"
}

set routed [reroute_changed $before $pins_before]
puts "eco round 1: $routed nets rerouted after the edits"

# timing after the edits, and one round of repair if anything is short
extract 6_feco_edited
set found [findings edited]
set repairs [expr {[dict get $found setup] + [dict get $found hold] + [dict get $found slew] +
  [dict get $found capacitance] + [dict get $found fanout]}]
if { $repairs > 0 } {
  set state [cell_state]
  set pins [net_pins]
  global_route -start_incremental
  if { [dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0 } {
    repair_design
  }
  set repair_args {}
  if { [env_var_exists_and_non_empty ECO_REPAIR_ARGS] } {
    set repair_args $::env(ECO_REPAIR_ARGS)
  }
  if { [dict get $found setup] > 0 } {
    repair_timing -setup {*}$repair_args
  }
  if { [dict get $found hold] > 0 } {
    repair_timing -hold -hold_margin $hold_margin {*}$repair_args
  }
  legalize $state
  set routed [reroute_changed $state $pins]
  puts "eco round 2: $routed nets rerouted after repair"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what changed against the start
set added {}
set resized 0
set moved 0
set final [cell_state]
dict for {name state} $final {
  if { ![dict exists $initial $name] } {
    lappend added "$name [lindex $state 0]"
  } elseif { [lindex [dict get $initial $name] 0] ne [lindex $state 0] } {
    incr resized
  } elseif { [lindex [dict get $initial $name] 1] ne [lindex $state 1] } {
    incr moved
  }
}
set removed 0
foreach name [dict keys $initial] {
  if { ![dict exists $final $name] } {
    incr removed
  }
}
foreach cell $added {
  puts "eco added: $cell"
}
puts "eco changes: [llength $added] cells added, $resized resized, $removed removed, $moved moved,\
  [dict size $rerouted] nets rerouted"
if { $moved > 0 || $removed > 0 } {
  error "eco: $moved start cells moved and $removed removed"
}

extract 6_feco_after
findings after
puts "eco time: [expr {[clock seconds] - $started}] s"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
