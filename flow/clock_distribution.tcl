# Designed clock distribution of clk, built before the tree builder (PRE_CTS_TCL). The specification's
# Clock tree section derives it: a trunk down the central gap from the clk pin to the centre of channel
# M (hub M), branches from there north and south through the gap to the centres of channels N and S
# (hubs N and S) and east and west in the channels to one tap for each region, the east strip fed from
# channel M's east branch. Every tap lies the same number of stages below hub M. Each tap drives the
# clock pins of its region, and the tree builder builds the local trees below the taps. Early points
# feed the lane gates (from hubs N and S) and the snapshot macros (from hub M), and the latency intents
# below give the macro leads and the capture offset, which the tree builder builds as skew.
source [file join [file dirname [info script]] padding.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set ::cell [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set spacing $::env(CLOCK_TRUNK_SPACING)
set ::distribution_insts {}

proc dbu { value } {
  return [ord::microns_to_dbu $value]
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# the floorplan by query: the snapshot macros stand in rows 2 and 3 on both sides of the central gap,
# the weight macros in rows 1 and 4
set snapshots {}
set weights {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    if { [[$inst getMaster] getName] eq $::env(CLOCK_SNAPSHOT_MASTER) } {
      lappend snapshots $inst
    } else {
      lappend weights $inst
    }
  }
}
proc edge { insts side reduce } {
  return [um [tcl::mathfunc::$reduce {*}[lmap inst $insts {[$inst getBBox] $side}]]]
}
set core [$block getCoreArea]
set gap_x [expr {([edge $snapshots xMax min] + [edge $snapshots xMin max]) / 2}]
set strip_x [edge $snapshots xMax max]
set middle_low [edge $snapshots yMin min]
set middle_high [edge $snapshots yMax max]
set centre(M) [expr {([edge $snapshots yMax min] + [edge $snapshots yMin max]) / 2}]
set centre(N) [expr {([edge $weights yMax max] + [um [$core yMax]]) / 2}]
set centre(S) [expr {([um [$core yMin]] + [edge $weights yMin min]) / 2}]
puts [format "clock distribution: gap at x %.2f um, channel centres N %.2f, M %.2f, S %.2f um, strip from x %.2f um" \
  $gap_x $centre(N) $centre(M) $centre(S) $strip_x]

# a buffer of the distribution at a place, driven by a net; returns its output net
proc distribution_buffer { name input x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::distribution_insts $inst
  return $output
}

# stages along a path of points from a net: count buffers at equal steps of the path's length, the last
# at its end; returns the nets after each stage
proc distribution_chain { name input points count } {
  set lengths {}
  set total 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set nets {}
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$total * $i / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] length $lengths {
      if { $along <= $length + 1e-6 || $b eq [lindex $points end] } {
        set share [expr {$length > 0 ? min(1.0, $along / $length) : 1.0}]
        set x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
        set y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
        break
      }
      set along [expr {$along - $length}]
    }
    set net [distribution_buffer ${name}_$i $net $x $y]
    lappend nets $net
  }
  return $nets
}

# the clock pins on the clk port net, by region; lane gates and snapshot macros go to early points
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [$pin_box yMin]]
array set sinks {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set y [um $y]
  set channel [expr {$y > $middle_high ? "N" : ($y < $middle_low ? "S" : "M")}]
  if { [[$inst getMaster] isBlock] } {
    lappend sinks(snapshot,[expr {$x < $gap_x ? "W" : "E"}]) $iterm
  } elseif { [string match $::env(CLOCK_LANE_GATES) [$inst getName]] } {
    lappend sinks(lane,$channel) $iterm
  } elseif { $channel eq "M" && $x > $strip_x } {
    lappend sinks(tap,E) $iterm
  } else {
    lappend sinks(tap,$channel[expr {$x < $gap_x ? "W" : "E"}]) $iterm
  }
}
proc mean_x { iterms } {
  set total 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set total [expr {$total + [um $x]}]
  }
  return [expr {$total / [llength $iterms]}]
}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
  }
}

# trunk: from the pin down the gap to hub M, in stages of at most the spacing
set trunk_length [expr {$pin_y - $centre(M)}]
set trunk [distribution_chain clock_trunk $clock_net [list [list $gap_x $pin_y] [list $gap_x $centre(M)]] \
  [expr {int(ceil($trunk_length / $spacing))}]]
set hub(M) [lindex $trunk end]

# branches: every tap the same number of stages below hub M, the longest path setting that number.
# The north and south branches take two stages up and down the gap to hubs N and S, and the arms in
# the channels the rest; the east strip continues from the second stage of channel M's east arm.
set taps {}
foreach key [lsort [array names sinks tap,*]] {
  set region [lindex [split $key ,] 1]
  set channel [string index $region 0]
  set x [mean_x $sinks($key)]
  if { $region eq "E" } {
    set path [list [list $gap_x $centre(M)] [list $x $centre(M)]]
  } elseif { $channel eq "M" } {
    set path [list [list $gap_x $centre(M)] [list $x $centre(M)]]
  } else {
    set path [list [list $gap_x $centre(M)] [list $gap_x $centre($channel)] [list $x $centre($channel)]]
  }
  dict set taps $region $path
}
set longest 0.0
dict for {region path} $taps {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set longest [expr {max($longest, $length)}]
}
set levels [expr {max(3, int(ceil($longest / $spacing)))}]
foreach channel {N S} {
  set vertical [distribution_chain clock_branch_$channel $hub(M) \
    [list [list $gap_x $centre(M)] [list $gap_x $centre($channel)]] 2]
  set hub($channel) [lindex $vertical end]
}
set arm_ME ""
dict for {region path} $taps {
  set channel [string index $region 0]
  if { $region eq "E" } {
    continue
  }
  if { $channel eq "M" } {
    set nets [distribution_chain clock_arm_$region $hub(M) $path $levels]
    if { $region eq "ME" } {
      set arm_ME $nets
    }
  } else {
    set nets [distribution_chain clock_arm_$region $hub($channel) [lrange $path 1 end] [expr {$levels - 2}]]
  }
  set tap_net($region) [lindex $nets end]
}
if { [dict exists $taps E] } {
  # the strip's arm starts at the second stage of channel M's east arm
  set start [lindex $arm_ME 1]
  set driver ""
  foreach iterm [$start getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] start_x start_y
  set path [list [list [um $start_x] $centre(M)] [list [lindex [dict get $taps E] end 0] $centre(M)]]
  set tap_net(E) [lindex [distribution_chain clock_arm_E $start $path [expr {$levels - 2}]] end]
}
foreach region [array names tap_net] {
  foreach iterm $sinks(tap,$region) {
    $iterm connect $tap_net($region)
  }
  puts [format "clock distribution: tap %s with %d clock pins, %d stages below hub M" $region \
    [llength $sinks(tap,$region)] $levels]
}

# early points: a buffer beside each lane gate from the hub of its channel, and one for each pair of
# snapshot macros from hub M, west and east of the gap
foreach channel {N S} {
  foreach iterm [expr {[info exists sinks(lane,$channel)] ? $sinks(lane,$channel) : {}}] {
    lassign [$iterm getAvgXY] found x y
    set gate [$iterm getInst]
    set net [distribution_buffer clock_lane_[regsub -all {[^0-9]} [lindex [split [$gate getName] .] 0] {}] \
      $hub($channel) [um $x] $centre($channel)]
    $iterm connect $net
  }
}
foreach side {W E} {
  if { ![info exists sinks(snapshot,$side)] } {
    continue
  }
  set net [distribution_buffer clock_snapshot_$side $hub(M) [mean_x $sinks(snapshot,$side)] $centre(M)]
  foreach iterm $sinks(snapshot,$side) {
    $iterm connect $net
  }
}
foreach inst $::distribution_insts {
  $inst setDoNotTouch 1
}
puts "clock distribution: [llength $::distribution_insts] $::env(CLOCK_TRUNK_CELL), $levels stages from hub M to each tap"

# latency intents, which the tree builder builds as skew: each macro clock leads the clock mean by the
# macro lead, and the registers that capture the macros' read data lag it by the capture offset
set macro_pins {}
foreach inst [concat $snapshots $weights] {
  lappend macro_pins [get_pins [get_full_name [sta::find_instance [$inst getName]]]/A_CLK]
}
set_clock_latency [expr {-$::env(MACRO_CLOCK_LEAD)}] $macro_pins
set capture_pins {}
foreach gate [get_cells $::env(CLOCK_CAPTURE_GATES)] {
  set gclk [get_pins [get_full_name $gate]/GCLK]
  foreach pin [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
    if { [get_property [get_cells -of_objects $pin] is_sequential] } {
      lappend capture_pins $pin
    }
  }
}
set_clock_latency $::env(CLOCK_CAPTURE_OFFSET) $capture_pins
puts "clock distribution: latency intents on [llength $macro_pins] macro clocks and [llength $capture_pins] capturing registers"
