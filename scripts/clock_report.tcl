set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if { ![info exists corner_libs($corner)] } {
  puts "clock report: unknown corner $corner"
  exit 2
}
lassign $corner_libs($corner) cell_lib memory_lib

# libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram/lef/$memory.lef
  read_liberty $sram/lib/${memory}_$memory_lib.lib
}
read_liberty $platform/lib/$cell_lib.lib

# design and constraints
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
# nominal delays, because the macro skew target leaves the on-chip derate out
unset_timing_derate

# parasitics
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
# pin arrivals are read only after a timing update
report_worst_slack -max > /dev/null

proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

puts ""
set source [expr {[info exists ::env(CLOCK_SOURCE)] ? $::env(CLOCK_SOURCE) : $::env(CLOCK_DEF)}]
puts "clock report, $corner corner, $source"
puts "parasitics: $parasitics"
puts "arrivals: latest rising clock arrival at each clock pin, without the timing derate, in ns"

# insertion delay and skew over the registers
set memory_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
puts ""
puts [format "%-10s %9s %8s %8s %8s %8s" clock registers min mean max skew]
foreach clock {clk ring_clk} {
  if { [llength [all_registers -clock_pins -fall_clock $clock]] > 0 } {
    puts "clock report: $clock has falling-edge registers, which this report does not cover"
    exit 2
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if { [lsearch -exact $memory_cells [get_cells -of_objects $pin]] < 0 } {
      lappend arrivals [clock_arrival $pin]
    }
  }
  if { [llength $arrivals] == 0 } {
    puts "clock report: no registers on $clock"
    exit 2
  }
  set min [tcl::mathfunc::min {*}$arrivals]
  set max [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-10s %9d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] $min $mean $max [expr {$max - $min}]]
  if { $clock eq "clk" } {
    set clk_skew [expr {$max - $min}]
  }
}

# memory clocks against the registers that drive the memory inputs
set registers [all_registers -cells]
puts ""
puts [format "%-46s %7s %8s %12s %9s" memory A_CLK drivers "driver mean" "A_CLK early"]
foreach memory_cell $memory_cells {
  set memory [get_full_name $memory_cell]
  set inputs [get_pins -of_objects $memory_cell -filter "direction == input"]
  set arrivals {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if { [lsearch -exact $registers $cell] >= 0 && [lsearch -exact $memory_cells $cell] < 0 } {
      lappend arrivals [clock_arrival [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
    }
  }
  set clock_pin [clock_arrival [get_pins $memory/A_CLK]]
  if { [llength $arrivals] == 0 } {
    puts [format "%-46s %7.3f %8d %12s %9s" $memory $clock_pin 0 - -]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%-46s %7.3f %8d %12.3f %9.3f" $memory $clock_pin [llength $arrivals] $mean [expr {$mean - $clock_pin}]]
}

# clock cells by type: the buffers, inverters and clock gates that each clock reaches from its port
puts ""
puts "clock cells by type (buffers, inverters and clock gates reached from the clock port)"
foreach clock {clk ring_clk} {
  set counts [dict create]
  set queue [get_nets $clock]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if { [dict exists $seen $name] } {
        continue
      }
      set ref [get_property $cell ref_name]
      set lib_cell [lindex [get_lib_cells */$ref] 0]
      set gate [string match sg13g2_slgcp* $ref]
      if { !$gate && !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
        continue
      }
      if { $gate && [get_property $pin lib_pin_name] ne "CLK" } {
        continue
      }
      dict set seen $name 1
      dict incr counts $ref
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if { $out_net ne "" } {
          lappend queue $out_net
        }
      }
    }
  }
  set total 0
  dict for {ref count} $counts {
    incr total $count
  }
  puts [format "%-10s %5d: %s" $clock $total [join [lmap ref [lsort [dict keys $counts]] {format "%s %d" $ref [dict get $counts $ref]}] ", "]]
}

# the skew limit of clk at the registers, where one is given for this corner (the statement of work's
# target for release 2.2 is release 1.3's 0.229 ns at the slow corner)
puts ""
if { [info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne "" } {
  if { $clk_skew > $::env(CLOCK_SKEW_LIMIT) } {
    puts [format "clock report: FAIL, clk skew %.3f ns at the %s corner is above the limit of %.3f ns" $clk_skew \
      $corner $::env(CLOCK_SKEW_LIMIT)]
    exit 1
  }
  puts [format "clock report: pass, clk skew %.3f ns at the %s corner within the limit of %.3f ns" $clk_skew $corner \
    $::env(CLOCK_SKEW_LIMIT)]
} else {
  puts [format "clock report: clk skew %.3f ns at the %s corner, reported only (no limit at this corner)" $clk_skew $corner]
}
