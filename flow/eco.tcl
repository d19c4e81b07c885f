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
source [file join [file dirname [info script]] clock_trunks.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set started [clock seconds]
set hold_margin $::env(ROUTED_HOLD_MARGIN)
# the routed repairs work on every end below this setup slack on the extracted parasitics
set ::setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]

proc extract { name } {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# clock trunk wiring off its layers beyond pin access
lassign [split $::env(CLOCK_TRUNK_LAYERS) -] low high
set ::trunk_lowest [[$tech findLayer $low] getRoutingLevel]
set ::trunk_highest [[$tech findLayer $high] getRoutingLevel]
set ::access_reach [ord::microns_to_dbu $::env(CLOCK_TRUNK_ACCESS_REACH)]

proc grown { rect } {
  set reach $::access_reach
  return [list [expr {[$rect xMin] - $reach}] [expr {[$rect yMin] - $reach}] \
    [expr {[$rect xMax] + $reach}] [expr {[$rect yMax] + $reach}]]
}

proc access_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [$shape getBox]
        $transform apply $rect
        lappend boxes [grown $rect]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend boxes [grown $shape]
      }
    }
  }
  return $boxes
}

proc is_access { level box boxes } {
  if { $level >= $::trunk_lowest } {
    return 0
  }
  lassign $box x0 y0 x1 y1
  foreach access $boxes {
    lassign $access a0 b0 a1 b1
    if { $a0 <= $x0 && $b0 <= $y0 && $x1 <= $a1 && $y1 <= $b1 } {
      return 1
    }
  }
  return 0
}

# shapes of a trunk net on routing layers outside the trunk range that are not pin access
proc stray_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set boxes [access_boxes $net]
  set strays {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    set pieces {}
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set placed [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        lappend pieces [list [$box getTechLayer] $placed]
      }
    } else {
      lappend pieces [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach piece $pieces {
      lassign $piece layer box
      if { [$layer getType] ne "ROUTING" } {
        continue
      }
      set level [$layer getRoutingLevel]
      if { $level >= $::trunk_lowest && $level <= $::trunk_highest } {
        continue
      }
      if { ![is_access $level $box $boxes] } {
        lappend strays [list [$layer getName] $box]
      }
    }
  }
  return $strays
}

proc stray_trunks {} {
  set found {}
  foreach net [clock_trunk_nets] {
    set strays [stray_shapes $net]
    if { [llength $strays] > 0 } {
      dict set found $net $strays
    }
  }
  return $found
}

proc box_microns { box } {
  return [join [lmap value $box {format %.2f [ord::dbu_to_microns $value]}]]
}

# findings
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

proc count_markers { file } {
  if { ![file exists $file] } {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# endpoints whose setup slack at the slow corner lies below the margin
proc setup_ends_below { margin } {
  return [llength [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]]
}

proc findings { label } {
  global hold_margin
  foreach corner {slow fast} {
    puts [format "eco %s: %-4s setup wns %7.3f tns %8.3f, hold wns %7.3f tns %8.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set found [dict create \
    setup [setup_ends_below $::setup_margin] \
    hold [hold_ends_below $hold_margin] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_$label.log] \
    trunks [stray_trunks]]
  puts "eco $label: setup ends below $::setup_margin ns [dict get $found setup], hold ends below $hold_margin ns\
    [dict get $found hold], max slew [dict get $found slew], max capacitance [dict get $found capacitance],\
    max fanout [dict get $found fanout], antenna nets [dict get $found antennas],\
    clock trunk nets off $::env(CLOCK_TRUNK_LAYERS) beyond pin access [dict size [dict get $found trunks]]"
  dict for {net strays} [dict get $found trunks] {
    foreach stray $strays {
      lassign $stray layer box
      puts "eco $label:   [$net getName] $layer ([box_microns $box])"
    }
  }
  return $found
}

extract 6_eco_before
set found [findings before]
set cell_repairs [expr {[dict get $found setup] + [dict get $found hold] + [dict get $found slew] +
  [dict get $found capacitance] + [dict get $found fanout] + [dict get $found antennas]}]
set trunks [dict keys [dict get $found trunks]]
# the clock trim on the extracted parasitics, where the settings ask for it
set clock_trim [expr {[info exists ::env(ROUTED_CLOCK_TRIM_STEPS)] && $::env(ROUTED_CLOCK_TRIM_STEPS) > 0}]

if { $cell_repairs == 0 && [llength $trunks] == 0 && !$clock_trim } {
  file copy -force $::env(ECO_INPUT_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco changes: 0 cells added, 0 resized, 0 removed, 0 moved, 0 nets rerouted; database written unchanged"
  puts "eco time: [expr {[clock seconds] - $started}] s"
  exit
}

source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] fastroute.tcl]

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
      [$inst getOrient]]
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

# unchanged cells go back where they were, in their own orientation, and are locked while the new and
# resized ones are legalized. The repairs can move and flip a neighbour to make room, and a cell put
# back flipped shorts its rails to the row's
proc legalize { before } {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      continue
    }
    lassign [dict get $before $name] master location status orient
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    if { [$inst getOrient] ne $orient } {
      $inst setOrient $orient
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

set fillers_removed 0
proc remove_fill {} {
  global fillers_removed
  if { !$fillers_removed } {
    remove_fillers
    set fillers_removed 1
  }
}

set rerouted [dict create]
proc destroy_wires { names } {
  global rerouted
  set block [ord::get_db_block]
  foreach name $names {
    dict set rerouted $name 1
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# buffers on clock trunks whose input breaks an antenna rule, each with the next larger buffer. The
# router's own antenna cure would route the trunk again on lower layers, so a trunk's long Metal4 wire
# into a small buffer is cured by the buffer's larger gate instead
proc trunk_antenna_loads {} {
  set sizes $::env(CLOCK_TRUNK_ANTENNA_BUFFERS)
  set report $::env(REPORTS_DIR)/6_eco_trunk_antennas.log
  set found {}
  foreach net [clock_trunk_nets] {
    if { [check_antennas -net [$net getName] -report_file $report] == 0 } {
      continue
    }
    set stream [open $report]
    set pin ""
    foreach line [split [read $stream] \n] {
      if { [regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> name term] } {
        set pin $name
      } elseif { [string match *VIOLATED* $line] && $pin ne "" } {
        set inst [[ord::get_db_block] findInst $pin]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if { $index >= 0 && $index + 1 < [llength $sizes] && ![dict exists $found $inst] } {
          dict set found $inst [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
          puts "eco: [$net getName] breaks an antenna rule at $pin/$term; [lindex $sizes $index] sized up to [lindex $sizes [expr {$index + 1}]]"
        }
        set pin ""
      }
    }
    close $stream
  }
  return $found
}

proc route {} {
  global route_args
  global_route -end_incremental
  detailed_route {*}$route_args -skip_antennas
  for { set round 1 } { $round <= 3 && [check_antennas] > 0 } { incr round } {
    remove_fill
    set before [cell_state]
    set resized [trunk_antenna_loads]
    if { [dict size $resized] > 0 } {
      global_route -start_incremental
      dict for {inst master} $resized {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $kept
      }
      legalize $before
      set nets {}
      dict for {inst master} $resized {
        foreach iterm [$inst getITerms] {
          if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
            lappend nets [[$iterm getNet] getName]
          }
        }
      }
      destroy_wires $nets
      global_route -end_incremental
    } else {
      repair_antennas
      legalize $before
    }
    detailed_route {*}$route_args -skip_antennas
  }
}

# signal nets with wiring within the given number of pin access reaches of a stray shape
proc neighbours { strays reaches } {
  set margin [expr {$reaches * $::access_reach}]
  set windows {}
  dict for {net shapes} $strays {
    foreach shape $shapes {
      lassign [lindex $shape 1] x0 y0 x1 y1
      lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [dict exists $strays $net] || [$net getWire] eq "NULL" } {
      continue
    }
    set bounds [[$net getWire] getBBox]
    if { ![overlaps_any [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $windows] } {
      continue
    }
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      if { [overlaps_any [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $windows] } {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

proc overlaps_any { box windows } {
  lassign $box x0 y0 x1 y1
  foreach window $windows {
    lassign $window a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 1
    }
  }
  return 0
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}

set initial [cell_state]
if { $cell_repairs > 0 || $clock_trim } {
  remove_fill
}
set before [cell_state]
set pins_before [net_pins]

global_route -start_incremental
if { $clock_trim } {
  source [file join [file dirname [info script]] clock_trim_routed.tcl]
  if { [routed_clock_trim] > 0 } {
    # the repairs below take what the trim changed, on the standing parasitics
    set found [findings trimmed]
    set cell_repairs [expr {1 + [dict get $found setup] + [dict get $found hold] + [dict get $found slew] +
      [dict get $found capacitance] + [dict get $found fanout] + [dict get $found antennas]}]
  }
}
if { [dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0 } {
  repair_design
}
set repair_args {}
if { [env_var_exists_and_non_empty ECO_REPAIR_ARGS] } {
  set repair_args $::env(ECO_REPAIR_ARGS)
}
if { [dict get $found setup] > 0 } {
  repair_timing -setup -setup_margin $::setup_margin {*}$repair_args
}
if { [dict get $found hold] > 0 } {
  repair_timing -hold -hold_margin $hold_margin {*}$repair_args
}
if { [dict get $found antennas] > 0 } {
  repair_antennas
}
if { $cell_repairs > 0 } {
  legalize $before
}

# nets whose pins changed, moved or were resized lose their wires, and so do the stray trunks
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
foreach net $trunks {
  dict set touched [$net getName] 1
}
destroy_wires [dict keys $touched]
puts "eco round 1: [dict size $touched] nets rerouted, [llength $trunks] of them clock trunks"
route

# a stray trunk is routed again with the nets around its strays, and without its non-default
# rule: that rule keeps 0.29 um from other Metal4 wires, more than the 0.28 um between two tracks,
# so with the track over its pin taken the nearest one it may use is 0.96 um away
set unruled 0
for { set round 2 } { $round <= 3 } { incr round } {
  set strays [stray_trunks]
  if { [dict size $strays] == 0 } {
    break
  }
  foreach net [dict keys $strays] {
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      puts "eco round $round: [$net getName] routed without its rule [$rule getName]"
      $net setNonDefaultRule NULL
      incr unruled
    }
  }
  set around [neighbours $strays [expr {$round - 1}]]

  # a trunk beside a stray holds the tracks over the stray's pin with its own rule, so in the last
  # round the trunks around a stray give up their rule too
  if { $round == 3 } {
    set trunk_names [lmap net [clock_trunk_nets] {$net getName}]
    foreach name $around {
      set net [$block findNet $name]
      set rule [$net getNonDefaultRule]
      if { $name in $trunk_names && $rule ne "NULL" } {
        puts "eco round $round: $name, beside a stray, routed without its rule [$rule getName]"
        $net setNonDefaultRule NULL
        incr unruled
      }
    }
  }
  global_route -start_incremental
  destroy_wires [concat [lmap net [dict keys $strays] {$net getName}] $around]
  puts "eco round $round: [dict size $strays] clock trunks and [llength $around] nets around them rerouted"
  route
}

if { $fillers_removed } {
  source [file join [file dirname [info script]] decap_padding.tcl]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

set added 0
set resized 0
set moved 0
set final [cell_state]
dict for {name state} $final {
  if { ![dict exists $initial $name] } {
    incr added
  } elseif { [lindex [dict get $initial $name] 0] ne [lindex $state 0] } {
    incr resized
  } elseif { [lindex [dict get $initial $name] 1] ne [lindex $state 1]
             || [lindex [dict get $initial $name] 3] ne [lindex $state 3] } {
    incr moved
  }
}
set removed 0
foreach name [dict keys $initial] {
  if { ![dict exists $final $name] } {
    incr removed
  }
}
puts "eco changes: $added cells added, $resized resized, $removed removed, $moved moved,\
  [dict size $rerouted] nets rerouted, $unruled clock trunks without their non-default rule"
if { $moved > 0 } {
  error "eco: $moved cells moved that were neither added nor resized"
}

extract 6_eco_after
findings after
puts "eco after: router markers [count_markers $::env(REPORTS_DIR)/6_eco_route_drc.rpt]"
puts "eco time: [expr {[clock seconds] - $started}] s"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
