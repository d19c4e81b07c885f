set block [ord::get_db_block]

proc driver { net } {
  if { $net eq "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_pins { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if { $source eq "NULL" } {
      return ""
    }
    set inst [$source getInst]
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL" } {
      set net [$clock getNet]
    } elseif { [llength [input_pins $inst]] == 1 } {
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# an asynchronous input port behind a net, through buffers and inverters
proc from_async_port { net } {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in $::env(SCAN_ASYNC_INPUTS)}]
    }
    set source [driver $net]
    if { $source eq "NULL" } {
      return 0
    }
    set inst [$source getInst]
    if { [llength [input_pins $inst]] != 1 || ![regexp {_(buf|inv)_} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  return 0
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_centre { port } {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan_out follows the last flop of its chain in functional mode, so each chain ends on a flop
# with a reset, which keeps the output known during reset. A chain that ends elsewhere takes the
# unit with a reset, from any chain of its clock, that adds the least wire.
proc end_on_reset { orders ports resets } {
  set pool {}
  foreach units $orders {
    foreach unit $units {
      if { [dict exists $resets [lindex $unit end]] } {
        lappend pool $unit
      }
    }
  }
  set ends {}
  for {set i 0} {$i < [llength $orders]} {incr i} {
    set units [lindex $orders $i]
    if { [lindex $units end] in $pool && [lindex $units end] ni $ends } {
      lappend ends [lindex $units end]
      continue
    }
    set port [port_centre [lindex $ports $i]]
    set last [centre [lindex $units end end]]
    set best ""
    foreach unit $pool {
      if { $unit in $ends } {
        continue
      }
      set cost [expr {[distance $last [centre [lindex $unit 0]]] + [distance [centre [lindex $unit end]] $port]}]
      if { $best eq "" || $cost < [lindex $best 1] } {
        set best [list $unit $cost]
      }
    }
    if { $best eq "" } {
      error "scan: no flop with a reset left for the chain to [[lindex $ports $i] getName]"
    }
    set unit [lindex $best 0]
    for {set j 0} {$j < [llength $orders]} {incr j} {
      set k [lsearch -exact [lindex $orders $j] $unit]
      if { $k >= 0 } {
        lset orders $j [lreplace [lindex $orders $j] $k $k]
      }
    }
    lset orders $i [concat [lindex $orders $i] [list $unit]]
    lappend ends $unit
  }
  return $orders
}

# a U through the units: down the west half and back up the east half, serpentine in bands
proc order_units { units } {
  set band [ord::microns_to_dbu 20]
  set xs [lsort -integer [lmap unit $units {lindex [centre [lindex $unit 0]] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    if { $x < $middle } {
      lappend west [list [expr {-($y / $band)}] $x $unit]
    } else {
      lappend east [list [expr {$y / $band}] $x $unit]
    }
  }
  set order {}
  foreach half [list $west $east] {
    set bands [dict create]
    foreach item $half {
      dict lappend bands [lindex $item 0] $item
    }
    set flip 0
    foreach key [lsort -integer [dict keys $bands]] {
      set items [lsort -integer -index 1 [dict get $bands $key]]
      if { $flip } {
        set items [lreverse $items]
      }
      set flip [expr {!$flip}]
      foreach item $items {
        lappend order [lindex $item 2]
      }
    }
  }
  return $order
}

# scan flops by clock domain
set domains [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] eq "NULL" } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { $port eq "" } {
    lappend unknown [$inst getName]
  } else {
    dict lappend domains $port $inst
    set domain($inst) $port
  }
}
if { [llength $unknown] > 0 } {
  error "scan: no clock port found for [llength $unknown] flops, such as [lrange $unknown 0 4]"
}

# a synchronizer's first stage takes its data from the other domain, from an asynchronous input
# port or from a constant. It is chained straight into its second stage, so no chain ends on it.
set second [dict create]
# a spare register's data input is tied, so it would pass for a first stage
foreach flops [dict values $domains] {
  foreach flop $flops {
    if { [string match spare_* [$flop getName]] } {
      continue
    }
    set d_net [[$flop findITerm D] getNet]
    set source [driver $d_net]
    set q_net [[$flop findITerm Q] getNet]
    if { $q_net eq "NULL" || $d_net eq "NULL" } {
      continue
    }
    set from_port [from_async_port $d_net]
    if { $source eq "NULL" && !$from_port } {
      continue
    }
    if { !$from_port } {
      set from [$source getInst]
      set constant [expr {[llength [input_pins $from]] == 0}]
      set crossing [expr {[info exists domain($from)] && $domain($from) ne $domain($flop)}]
      if { !$constant && !$crossing } {
        continue
      }
    }
    foreach iterm [$q_net getITerms] {
      set next [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "D" && [info exists domain($next)] && $domain($next) eq $domain($flop) } {
        dict set second $flop $next
      }
    }
    if { ![dict exists $second $flop] } {
      error "scan: synchronizer stage [$flop getName] has no second stage"
    }
  }
}

# flops with a known value in reset: with the synchronizers bypassed and both reset ports asserted,
# case analysis carries the reset to every reset pin and every synchronous reset gate. In
# functional mode the same flops reset, the synchronous ones a few clock edges later.
set restore {}
foreach {name value} $::env(SCAN_RESET_CASE) {
  set port [get_ports $name]
  lappend restore $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
  set_case_analysis $value $port
}
sta::find_logic_constants
set resets [dict create]
foreach flops [dict values $domains] {
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    set reset_pin [get_pins -quiet $name/RESET_B]
    if { ($reset_pin ne "" && [sta::pin_sim_logic_value $reset_pin] eq "0")
         || [sta::pin_sim_logic_value [get_pins $name/D]] in {0 1} } {
      dict set resets $flop 1
    }
  }
}
foreach {port value} $restore {
  unset_case_analysis $port
  if { $value in {0 1} } {
    set_case_analysis $value $port
  }
}
# a chain never ends on a spare, which a fix may take for a register without a reset
foreach flop [dict keys $resets] {
  if { [string match spare_* [$flop getName]] } {
    dict unset resets $flop
  }
}
puts "scan: [dict size $resets] flops with a known value in reset"

set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if { ![dict exists $domains $clock] } {
    error "scan: no flops on $clock"
  }
  set taken [dict values $second]
  set units {}
  foreach flop [dict get $domains $clock] {
    if { [dict exists $second $flop] } {
      lappend units [list $flop [dict get $second $flop]]
    } elseif { $flop ni $taken } {
      lappend units [list $flop]
    }
  }

  # strips of equal count from west to east, one chain each
  set units [lsort -integer -command {apply {{a b} {
    expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
  }}} $units]
  set size [expr {int(ceil([llength $units] / double($count)))}]
  set orders {}
  set ports {}
  for {set i 0} {$i < $count} {incr i} {
    lappend orders [order_units [lrange $units [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]]
    lappend ports [$block findBTerm "scan_out\[[expr {$chain + $i}]\]"]
  }
  set orders [end_on_reset $orders $ports $resets]

  foreach ordered $orders port $ports {
    set flops [concat {*}$ordered]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop $flops {
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_[$flop getName]"]
        [$flop findITerm Q] connect $previous
      }
    }

    # the tie that held the port low in the RTL goes, with any buffers behind it
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    set dead [list $old]
    while { [llength $dead] > 0 } {
      set net [lindex $dead 0]
      set dead [lrange $dead 1 end]
      if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set loaded 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set loaded 1
        }
      }
      if { $loaded } {
        continue
      }
      set source [driver $net]
      odb::dbNet_destroy $net
      if { $source ne "NULL" } {
        set inst [$source getInst]
        set inputs [lmap iterm [input_pins $inst] {$iterm getNet}]
        odb::dbInst_destroy $inst
        lappend dead {*}$inputs
      }
    }
    puts "scan: chain $chain on $clock, [llength $flops] flops"
    incr chain
  }
}

# scan port buffers
# the flow buffers its ports before the chains are stitched, while scan_in reads nothing and
# scan_out is tied low, so the scan ports get their buffers here. Repair may resize or remove
# buffers put in by hand, so these are set dont_touch.
set port_buffers {}
for {set i 0} {$i < $chain} {incr i} {
  set input [get_nets -of_objects [get_ports "scan_in\[$i\]"]]
  lappend port_buffers [insert_buffer -net $input -buffer_cell $::env(SCAN_PORT_BUFFER) \
    -buffer_name scan_in_buffer -net_name scan_in_net]
  lappend port_buffers [insert_buffer -load_pins [get_ports "scan_out\[$i\]"] -buffer_cell $::env(SCAN_PORT_BUFFER) \
    -buffer_name scan_out_buffer -net_name scan_out_net]
}
set_dont_touch $port_buffers
puts "scan: [llength $port_buffers] port buffers"
