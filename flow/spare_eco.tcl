source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fastroute.tcl]
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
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
  puts "eco $label: setup ends below 0 [sta::endpoint_violation_count max], hold ends below $hold_margin ns\
    [hold_ends_below $hold_margin], max slew [sta::max_slew_violation_count],\
    max capacitance [sta::max_capacitance_violation_count], max fanout [sta::max_fanout_violation_count],\
    antenna nets [check_antennas -report_file $::env(REPORTS_DIR)/6_spare_eco_antennas_$label.log]"
}

# every cell, fill and decap included, with its master, place and orientation
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins { net } {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# a net's wiring as text: every segment and via, in the order the wire holds them
proc wire_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes {}
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc wiring {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set state [$net getName] [wire_shapes $net]
  }
  return $state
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

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns { value } {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# start
extract 6_spare_eco_start
findings start
set initial [cell_state]
set wires_before [wiring]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# a net that the edits make is driven by the spare that makes it, and a net that they join exists
set made {}
foreach spare $::eco_spares {
  lassign $spare name function pins
  set inst [find_inst $name]
  if { ![string match spare_* $name] } {
    error "eco: $name is not a spare cell"
  }
  foreach {pin net} $pins {
    set mterm [[$inst getMaster] findMTerm $pin]
    if { $mterm eq "NULL" } {
      error "eco: $name has no pin $pin"
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      if { [$block findNet $net] ne "NULL" } {
        error "eco: net $net that $name is to drive is in the start already"
      }
      lappend made $net
    }
  }
}
foreach spare $::eco_spares {
  foreach {pin net} [lindex $spare 2] {
    if { $net ni $made && [$block findNet $net] eq "NULL" } {
      error "eco: net $net is neither in the start nor made by the edits"
    }
  }
}
foreach move $::eco_moves {
  lassign $move name pin net
  if { $net ni $made } {
    error "eco: $name/$pin is to move to $net, which the edits do not make"
  }
}

# the edits. spares and their tie nets are dont_touch, so that repair leaves them: the cells and
# nets that the edits change are released for the edits and kept again after them
global_route -start_incremental
set kept {}
foreach spare $::eco_spares {
  set inst [find_inst [lindex $spare 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend kept $net
    }
  }
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
foreach net $made {
  set object [odb::dbNet_create $block $net]
  $object setSigType SIGNAL
}
foreach spare $::eco_spares {
  lassign $spare name function pins
  set inst [find_inst $name]
  set joins {}
  foreach {pin net} $pins {
    set object [find_net $net]
    set before [[$inst findITerm $pin] getNet]
    connect $inst $pin $object
    if { [lsearch -exact $made $net] < 0 } {
      # distance from the spare to the nearest other cell on the net that it joins
      set nearest ""
      foreach iterm [$object getITerms] {
        set other [$iterm getInst]
        if { $other eq $inst } {
          continue
        }
        lassign [centre $inst] x0 y0
        lassign [centre $other] x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if { $nearest eq "" || $span < $nearest } {
          set nearest $span
        }
      }
      if { $nearest eq "" } {
        lappend joins "$pin $net"
      } else {
        lappend joins "$pin $net [microns $nearest] um"
      }
    }
  }
  lassign [centre $inst] x y
  puts "eco spare: $name at [microns $x] [microns $y] um is $function; joins [join $joins {, }]"
}
foreach move $::eco_moves {
  lassign $move name pin net
  connect [find_inst $name] $pin [find_net $net]
  puts "eco move: $name/$pin to $net"
}
foreach object [lsort -unique $kept] {
  $object setDoNotTouch 1
}

# a tie cell left without a load keeps its net, which then has only its driver
foreach spare $::eco_spares {
  set inst [find_inst [lindex $spare 0]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      error "eco: [$iterm getName] is left open"
    }
  }
}

# a net that lost a pin loses its wires, since they still reach that pin; a net that only gained
# pins keeps them, and the router adds the branches to the new pins
set touched {}
set cleared {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [net_pins $net]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } {
    continue
  }
  lappend touched $net
  set lost 0
  if { [dict exists $pins_before $name] } {
    foreach pin [dict get $pins_before $name] {
      if { $pin ni $pins } {
        set lost 1
      }
    }
  }
  if { $lost && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    lappend cleared $name
  }
}
puts "eco: [llength $touched] nets with changed pins: [lsort [lmap net $touched {$net getName}]]"
puts "eco: [llength $cleared] of them lost a pin and are routed anew: [lsort $cleared]"

# the touched nets without wires keep to the layers that ECO_ROUTING_LAYERS names. a net that keeps
# its wires is left free, since the router would route a net held below its wires anew, wires and all
if { [env_var_exists_and_non_empty ECO_ROUTING_LAYERS] } {
  set ::eco_net_layers $::env(ECO_ROUTING_LAYERS)
  set ::eco_net_names {}
  foreach net $touched {
    if { [$net getWire] eq "NULL" } {
      lappend ::eco_net_names [get_nets [$net getName]]
    }
  }
  source $::env(ECO_NET_ROUTING_TCL)
  puts "eco: [llength $::eco_net_names] nets without wires on $::eco_net_layers"
}

# every other wire within reach of the touched nets is held: its shapes become special wiring, which
# the router treats as fixed, and its own wire is set aside and put back after routing
set reach [ord::microns_to_dbu $::env(ECO_HOLD_REACH)]
set area {}
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    if { $area eq "" } {
      set area $grown
    } else {
      lassign $area a0 b0 a1 b1
      lassign $grown c0 d0 c1 d1
      set area [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
    }
  }
}
lassign $area hx0 hy0 hx1 hy1

# a spare output had no wire to reach it, and neighbours may cross it: wires over a used spare are
# not held, so that the router can move them aside
set margin [ord::microns_to_dbu 0.5]
set spare_boxes {}
foreach spare $::eco_spares {
  set box [[find_inst [lindex $spare 0]] getBBox]
  lappend spare_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc over_spare { shapes boxes } {
  foreach shape $shapes {
    if { [lindex $shape 0] eq "via" } {
      lassign $shape kind name x y
      set rect [list $x $y $x $y]
    } else {
      set rect [lrange $shape 1 4]
    }
    lassign $rect x0 y0 x1 y1
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      if { $x1 >= $a0 && $x0 <= $a1 && $y1 >= $b0 && $y0 <= $b1 } {
        return 1
      }
    }
  }
  return 0
}

set held {}
set released {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $touched } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set box [$wire getBBox]
  if { $box eq "NULL" || [$box xMax] < $hx0 || [$box xMin] > $hx1 || [$box yMax] < $hy0 || [$box yMin] > $hy1 } {
    continue
  }
  if { [over_spare [dict get $wires_before [$net getName]] $spare_boxes] } {
    lappend released [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire $special
}
puts "eco: [expr {[llength $held] / 3}] nets held in [microns $hx0] [microns $hy0] [microns $hx1] [microns $hy1] um"
puts "eco: [llength $released] nets over used spares left free to move: [lsort $released]"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_spare_eco_route_drc.rpt -verbose 1 -bridge_antennas]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
global_route -end_incremental
detailed_route {*}$route_args

foreach {net wire special} $held {
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# nothing but wiring may change: every cell of the start stays the same cell in the same place
set final [cell_state]
set changed 0
dict for {name state} $initial {
  if { ![dict exists $final $name] } {
    puts "eco: $name was removed"
    incr changed
  } elseif { [dict get $final $name] ne $state } {
    puts "eco: $name changed from $state to [dict get $final $name]"
    incr changed
  }
}
foreach name [dict keys $final] {
  if { ![dict exists $initial $name] } {
    puts "eco: $name was added"
    incr changed
  }
}
if { $changed > 0 } {
  error "eco: $changed cells added, removed, moved or resized"
}

# wiring that changed, by net: the touched nets, and any other net the router moved
set wires_after [wiring]
set moved {}
set rewired 0
dict for {name shapes} $wires_after {
  if { [dict exists $wires_before $name] && [dict get $wires_before $name] eq $shapes } {
    continue
  }
  incr rewired
  set net [$block findNet $name]
  if { $net ni $touched } {
    lappend moved $name
    puts "eco moved: $name, which the edits do not touch"
  }
}
set clock_moved [lsearch -all -inline -glob $moved clknet*]
puts "eco changes: 0 cells added, 0 resized, 0 removed, 0 moved; [llength $touched] nets rewired by the edits,\
  [llength $moved] other nets moved, [llength $clock_moved] of them clock nets"
if { [llength $clock_moved] > 0 } {
  error "eco: clock nets moved: $clock_moved"
}

global_connect
check_placement
extract 6_spare_eco_after
findings after
puts "eco time: [expr {[clock seconds] - $started}] s"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
