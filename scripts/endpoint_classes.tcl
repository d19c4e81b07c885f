set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set run $::env(TIMING_RUN)
set limit $::env(TIMING_SLACK_LIMIT)

set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
array set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign $corner_views($corner) cell_view memory_view parasitics_view

# libraries, layout, parasitics and the constraints as sign-off wrote them; the slow corner's file
# holds the port delays that both corners share
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram/lef/$memory.lef
  read_liberty $sram/lib/${memory}_$memory_view.lib
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/$parasitics_view.spef
read_sdc $run/timing/func/slow_1p08V_125C/audit.sdc

# at the fast corner only the hold of each macro's read data at its capturing registers
if { $corner eq "fast" } {
  puts "read data hold, fast corner, $run"
  puts [format "%-48s %8s  %s" macro slack "capturing register"]
  set failing 0
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/A_DOUT*] -group_path_count 1] 0]
    if { $path_end eq "" } {
      puts "read data hold: no path from $name"
      exit 2
    }
    puts [format "%-48s %+8.3f  %s" $name [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
    if { [$path_end slack] < 0 } {
      incr failing
    }
  }
  puts "end of read data hold"
  exit [expr {$failing > 0}]
}

# path classes: name, start pattern, end pattern, in the order they are tried
set classes {
  {snapshot_read      {*u_snapshot_memory*A_DOUT*}          {*u_reader.g_word*}}
  {weight_read        {*u_weight_memory*A_DOUT*}          {*u_mac_lane.weight*}}
  {select_to_sum      {*u_mac_lane.input_select*}         {*u_mac_lane.sum_*}}
  {weight_to_sum      {*u_mac_lane.weight*}               {*u_mac_lane.sum_*}}
  {input_to_sum       {*u_mac_lane.input_*}               {*u_mac_lane.sum_*}}
  {first_to_result    {*u_mac_lane.sum_*}                 {*u_mac_lane.result*}}
  {first_to_accumulator {*u_mac_lane.sum_*}               {*u_mac_lane.accumulator*}}
  {accumulator_loop   {*u_mac_lane.accumulator*}          {*u_mac_lane.accumulator*}}
  {accumulator_to_result {*u_mac_lane.accumulator*}       {*u_mac_lane.result*}}
  {shift_to_rounding  {*core_shift*}                      {*u_output.rounded_*}}
  {rounding_step      {*u_output.rounding*}               {*u_output.rounded_*}}
  {merge_to_rounding  {*u_output.merge_*}                 {*u_output.rounded_*}}
  {beam_ready         {beam_ready}                        {*}}
  {other              {*}                                 {*}}
}

proc path_class { start end } {
  foreach class $::classes {
    lassign $class name start_pattern end_pattern
    if { [string match $start_pattern $start] && [string match $end_pattern $end] } {
      return $name
    }
  }
}

# worst path to each endpoint of clk below the limit
set ends [find_timing_paths -from [get_clocks clk] -to [get_clocks clk] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $limit]
set period [get_property [get_clocks clk] period]
foreach class $classes {
  set count([lindex $class 0]) 0
  set failing([lindex $class 0]) 0
}
puts "endpoint classes, slow corner, $run"
puts "endpoints of clk with setup slack below $limit ns"
puts [format "%-8s %-22s %s -> %s" slack class start end]
foreach path_end $ends {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  set slack [expr {[$path_end slack] * 1e9}]
  set name [path_class $start $end]
  incr count($name)
  if { $slack < 0 } {
    incr failing($name)
  }
  if { ![info exists worst($name)] || $slack < $worst($name) } {
    set worst($name) $slack
    set worst_path($name) "$start -> $end"
  }
  puts [format "%+8.3f %-22s %s -> %s" $slack $name $start $end]
}

puts ""
puts [format "%-22s %8s %8s %8s  %s" class "below" failing worst "worst path"]
foreach class $classes {
  set name [lindex $class 0]
  if { $count($name) > 0 } {
    puts [format "%-22s %8d %8d %+8.3f  %s" $name $count($name) $failing($name) $worst($name) $worst_path($name)]
  }
}

# the accumulator loop by name: a 26-bit add with its clear select, one cycle as the architecture fixes it
set accumulators [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *u_mac_lane.accumulator_*]
set loop [lindex [find_timing_paths -from $accumulators -to $accumulators -path_delay max -group_path_count 1] 0]
if { $loop eq "" } {
  puts "endpoint classes: no accumulator loop path"
  exit 2
}
puts ""
puts [format "accumulator loop %+8.3f  %s -> %s" [expr {[$loop slack] * 1e9}] \
  [get_full_name [[[$loop path] start_path] pin]] [get_full_name [$loop pin]]]

# each macro's read: worst path from its clock pin and the lead that the timer gives it over the
# capturing register, with derates and the common path credit
puts ""
puts [format "%-48s %8s %8s  %s" macro slack lead "capturing register"]
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
foreach macro $macros {
  set clock_arrival([get_full_name $macro]) [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]
}
set short 0
foreach macro $macros {
  set name [get_full_name $macro]
  set paths [find_timing_paths -path_delay max -from [get_pins $name/A_CLK] -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "endpoint classes: no read path from $name"
    exit 2
  }
  set path_end [lindex $paths 0]
  set margin [$path_end margin]
  set required [$path_end data_required_time]
  set capture [$path_end target_clk_delay]
  set credit [expr {$required - ($period * 1e-9 + $capture - $::env(CLOCK_SETUP_UNCERTAINTY) * 1e-9 - $margin)}]
  set lead [expr {($capture + $credit) * 1e9 - $clock_arrival($name)}]
  puts [format "%-48s %+8.3f %8.3f  %s" $name [expr {[$path_end slack] * 1e9}] $lead \
    [get_full_name [$path_end pin]]]
  if { $lead < $::env(TIMING_MIN_LEAD) || [$path_end slack] < 0 } {
    incr short
  }
}
puts "end of endpoint classes"
if { $short > 0 } {
  puts "macro leads: $short of [llength $macros] macros below $::env(TIMING_MIN_LEAD) ns or with a failing read"
  exit 1
}
puts "macro leads: every macro at $::env(TIMING_MIN_LEAD) ns or more, with every read met"
