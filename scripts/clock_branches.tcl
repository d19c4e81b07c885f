# Clock branch report: which branches of the clock tree set the skew at the registers.
#
# A branch is the set of registers below one clock gate output, or below the clock port itself
# where no gate stands between. For each branch the report gives the arrival at the gate's clock
# input, the arrivals at its registers (min, mean, max, latest rising edge, without the timing
# derate, as the clock report reads them) and the buffer levels between the gate and its
# registers. Its summary lists the branches that hold the earliest and the latest registers.
#
# Reads BRANCH_DEF (a DEF) or BRANCH_ODB (a database of the place and route tool), BRANCH_SDC,
# BRANCH_CORNER (slow or fast) and BRANCH_SPEF (extracted parasitics). Without a SPEF the wires are
# estimated from placement, or from a global route where BRANCH_GLOBAL_ROUTE names a script that
# routes; BRANCH_ESTIMATE_TCL may name a script of estimate settings. Writes the report to standard
# output, between "clock branch report" and "end of clock branch report".

set corner $::env(BRANCH_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if { ![info exists corner_libs($corner)] } {
  puts "clock branch report: unknown corner $corner"
  exit 2
}
lassign $corner_libs($corner) cell_lib memory_lib

if { [info exists ::env(BRANCH_ODB)] && $::env(BRANCH_ODB) ne "" } {
  read_db $::env(BRANCH_ODB)
  set source $::env(BRANCH_ODB)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach memory $memories {
    read_lef $sram/lef/$memory.lef
  }
  read_def $::env(BRANCH_DEF)
  set source $::env(BRANCH_DEF)
}
foreach memory $memories {
  read_liberty $sram/lib/${memory}_$memory_lib.lib
}
read_liberty $platform/lib/$cell_lib.lib
read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

if { [info exists ::env(BRANCH_SPEF)] && $::env(BRANCH_SPEF) ne "" } {
  read_spef $::env(BRANCH_SPEF)
  set parasitics "SPEF $::env(BRANCH_SPEF)"
} else {
  if { ![info exists ::env(PLATFORM_DIR)] } {
    set ::env(PLATFORM_DIR) $platform
  }
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  if { [info exists ::env(BRANCH_ESTIMATE_TCL)] && $::env(BRANCH_ESTIMATE_TCL) ne "" } {
    source $::env(BRANCH_ESTIMATE_TCL)
  }
  if { [info exists ::env(BRANCH_GLOBAL_ROUTE)] && $::env(BRANCH_GLOBAL_ROUTE) ne "" } {
    source $::env(BRANCH_GLOBAL_ROUTE)
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}
report_worst_slack -max > /dev/null

proc driver_term { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate { master } {
  return [string match *lgcp* [$master getName]]
}

# the clock gate above a clock pin, or the clock port, and the cells between them
proc branch_of { iterm } {
  set levels 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_term $net]
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] == 0 } {
        return [list "undriven [$net getName]" $levels]
      }
      return [list "port [[lindex $bterms 0] getName]" $levels]
    }
    set inst [$driver getInst]
    if { [is_clock_gate [$inst getMaster]] } {
      return [list [$inst getName] $levels]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend inputs $input
      }
    }
    if { [llength $inputs] != 1 } {
      return [list "cell [$inst getName]" $levels]
    }
    incr levels
    set net [[lindex $inputs 0] getNet]
  }
  return [list "unconnected" $levels]
}

set block [ord::get_db_block]
set memory_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
puts ""
puts "clock branch report, $corner corner, $source"
puts "parasitics: $parasitics"
puts "arrivals: latest rising clock arrival at each register clock pin, without the timing derate, in ns"
foreach clock {clk ring_clk} {
  array unset members
  array unset depth
  set all {}
  # register clock pins by the timer's names, matched to the database's terminals, whose names
  # keep the escapes of the netlist
  array unset wanted
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if { [lsearch -exact $memory_cells [get_cells -of_objects $pin]] < 0 } {
      set wanted([get_full_name $pin]) $pin
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      if { ![info exists wanted($name)] } {
        continue
      }
      lassign [branch_of $iterm] branch levels
      set arrival [get_property $wanted($name) arrival_max_rise]
      lappend members($branch) [list $arrival $name]
      lappend depth($branch) $levels
      lappend all [list $arrival $branch]
      unset wanted($name)
    }
  }
  if { [array size wanted] > 0 } {
    puts "clock branch report: [array size wanted] register clock pins not found in the database, such as [lindex [array names wanted] 0]"
    exit 2
  }
  if { [llength $all] == 0 } {
    puts "clock branch report: no registers on $clock"
    exit 2
  }
  set rows {}
  foreach branch [array names members] {
    set values [lmap member $members($branch) {lindex $member 0}]
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set gate_arrival "-"
    set gate [$block findInst $branch]
    if { $gate ne "NULL" } {
      set gate_arrival [format %.3f [get_property [get_pins "[string map {\\ {}} $branch]/CLK"] arrival_max_rise]]
    }
    lappend rows [list $branch [llength $values] $gate_arrival $min $mean $max \
      [tcl::mathfunc::min {*}$depth($branch)] [tcl::mathfunc::max {*}$depth($branch)]]
  }
  set rows [lsort -real -index 4 $rows]
  set values [lmap entry $all {lindex $entry 0}]
  set clock_min [tcl::mathfunc::min {*}$values]
  set clock_max [tcl::mathfunc::max {*}$values]
  set clock_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts ""
  puts [format "clock %s: %d registers in %d branches, arrivals %.3f to %.3f (mean %.3f), skew %.3f" \
    $clock [llength $values] [llength $rows] $clock_min $clock_max $clock_mean [expr {$clock_max - $clock_min}]]
  puts [format "%-56s %5s %7s %7s %7s %7s %7s %6s" branch regs gate min mean max "mean-" levels]
  foreach row $rows {
    lassign $row branch registers gate_arrival min mean max low high
    puts [format "%-56s %5d %7s %7.3f %7.3f %7.3f %+7.3f %3d-%-2d" $branch $registers $gate_arrival $min $mean \
      $max [expr {$mean - $clock_mean}] $low $high]
  }
  # the branches that hold the registers within 0.05 ns of the earliest and of the latest
  foreach {label bound op} [list earliest [expr {$clock_min + 0.05}] <= latest [expr {$clock_max - 0.05}] >=] {
    array unset near
    foreach entry $all {
      lassign $entry arrival branch
      if { [expr "$arrival $op $bound"] } {
        incr near($branch)
      }
    }
    set list {}
    foreach branch [array names near] {
      lappend list [list $branch $near($branch)]
    }
    set list [lsort -integer -decreasing -index 1 $list]
    puts "$label registers (within 0.05 ns of the $label): [join [lmap item [lrange $list 0 7] {join $item :}] {, }]"
  }
}
puts ""
puts "end of clock branch report"
