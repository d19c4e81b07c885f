report_clock_latency -digits 3 > $out/clock_latency.rpt
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3 > $out/clock_skew_$corner.rpt
}

# macro clock lead over the registers that launch into each macro
source [file join [file dirname [info script]] clock_arrival.tcl]
set leads [open $out/macro_clock_lead.rpt w]
puts $leads [format "%-48s %8s %8s %9s %8s" macro slow fast launching slew]
foreach block_inst [$block getInsts] {
  if { ![[$block_inst getMaster] isBlock] } {
    continue
  }
  set inst [sta::find_instance [$block_inst getName]]
  puts $leads [format "%-48s %8.3f %8.3f %9d %8.3f" [get_full_name $inst] [macro_clock_lead $inst slow] \
    [macro_clock_lead $inst fast] [llength [macro_launch_pins $inst]] \
    [get_property [get_pins -of_objects $inst -filter "name == A_CLK"] slew_max]]
}
close $leads
