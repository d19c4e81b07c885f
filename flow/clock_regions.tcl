# arrivals of clk at the registers by region of the distribution and by clock gate, and each macro's lead
# over its drivers and its timed lead over the registers that capture its read data, for judging a tree
# at a stage. Arrivals are the latest rising ones without the derates at the slow corner; the timed lead
# takes the derates and the common path credit. Writes clock_regions.rpt into the report folder.
source [file join [file dirname [info script]] clock_arrival.tcl]

proc region_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# the distribution buffer and the clock gate nearest above a clock pin
proc region_of { iterm } {
  set region ""
  set gate ""
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [region_driver $net]
    if { $driver eq "" } {
      break
    }
    set name [$driver getName]
    if { $gate eq "" && [[$driver getMaster] findMTerm GCLK] ne "NULL" } {
      set gate $name
    }
    if { $region eq "" && [regexp {^clock_(arm_[A-Z]+|lane_\d+|snapshot_[A-Z])} $name -> found] } {
      set region $found
    }
    set input ""
    foreach candidate [$driver getITerms] {
      if { [$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK} } {
        set input $candidate
      }
    }
    if { $input eq "" } {
      break
    }
    set net [$input getNet]
  }
  return [list [expr {$region eq "" ? "above the taps" : $region}] [expr {$gate eq "" ? "ungated" : $gate}]]
}

set report [open $out/clock_regions.rpt w]
puts $report "clock regions, stage $stage, slow corner, arrivals without the derates in ns"
unset_timing_derate
report_worst_slack -max > /dev/null
set memory_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set all {}
array set by_region {}
array set by_gate {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if { [lsearch -exact $memory_cells [get_cells -of_objects $pin]] >= 0 } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend all $arrival
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
  lassign [region_of $iterm] region gate
  lappend by_region($region) $arrival
  lappend by_gate($gate) $arrival
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts $report [format "clk: %d registers, %.3f to %.3f, mean %.3f, skew %.3f" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
foreach kind {region gate} {
  puts $report ""
  puts $report [format "%-56s %9s %8s %8s %8s" $kind registers "from" to mean]
  foreach name [lsort [array names by_$kind]] {
    set values [set by_${kind}($name)]
    puts $report [format "%-56s %9d %+8.3f %+8.3f %+8.3f" $name [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]]
  }
}
source $::env(PROJECT_SDC)
report_worst_slack -max > /dev/null

puts $report ""
puts $report [format "%-46s %9s %9s %9s %12s %11s" macro "lead slow" "lead fast" "slew" "timed lead" "read slack"]
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
foreach cell $memory_cells {
  set name [get_full_name $cell]
  set clock_pin [get_pins $name/A_CLK]
  set arrival [get_property $clock_pin arrival_max_rise]
  set path [lindex [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] 0]
  set uncertainty [expr {$::env(CLOCK_SETUP_UNCERTAINTY) * 1e-9}]
  set timed [expr {([$path data_required_time] - $period + $uncertainty + [$path margin]) * 1e9 - $arrival}]
  puts $report [format "%-46s %9.3f %9.3f %9.3f %12.3f %+11.3f" $name [macro_clock_lead $cell slow] \
    [macro_clock_lead $cell fast] [get_property $clock_pin slew_max] $timed [expr {[$path slack] * 1e9}]]
}

# the clock gates' enable setup, with the lane gates clocked from their early points
puts $report ""
puts $report [format "%-56s %12s" "clock gate enable" "setup slack"]
foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp*"] {
  set pin [get_pins [get_full_name $gate]/GATE]
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  puts $report [format "%-56s %+12.3f" [get_full_name $gate] [expr {$path eq "" ? "nan" : [$path slack] * 1e9}]]
}
close $report
