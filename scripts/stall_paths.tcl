set corner $::env(PATH_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if { ![info exists corner_libs($corner)] } {
  puts "stall paths: unknown corner $corner"
  exit 2
}
lassign $corner_libs($corner) cell_lib memory_lib

# libraries, design, constraints and parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $sram/lef/$memory.lef
  read_liberty $sram/lib/${memory}_$memory_lib.lib
}
read_liberty $platform/lib/$cell_lib.lib
read_def $::env(PATH_DEF)
read_spef $::env(PATH_SPEF)
# the port budgets of the constraints follow the clock arrival, which needs the parasitics first
create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# the stall flag's paths: each pair is a start and an end
set pending {u_ring_node.events_pending\[4\]$_DFF_P_}
set held {u_ring_node.events_held\[4\]$_DFFE_PP_}
set stalled {u_ring_node.error\[4\]$_DFF_PP0_}
set paths [list \
  "input compare from snap_valid" [list snap_valid $pending/D] \
  "stall term from the writer's ready" [list {u_writer.ready_internal$_DFF_P_/CLK} $pending/D] \
  "stall term from the core enable" [list {core_enable$_DFFE_PP_/CLK} $pending/D] \
  "pending to held (event handshake bit)" [list $pending/CLK $held/D] \
  "pending to the event start" [list $pending/CLK {u_ring_node.event_request$_DFFE_PP_/D}] \
  "held to ERROR bit 4 (crossing)" [list $held/CLK $stalled/D] \
  "ERROR bit 4 kept" [list $stalled/CLK $stalled/D] \
  "ERROR read path to the forwarded byte" [list $stalled/CLK {u_ring_node.forward_data\[4\]$_DFF_PP0_/D}] \
]

proc endpoint { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $name]
  }
  if { [llength $pins] == 0 } {
    puts "stall paths: no pin or port $name"
    exit 2
  }
  return $pins
}

puts "stall paths, $corner corner, mode SDC $::env(PATH_SDC), parasitics $::env(PATH_SPEF)"
puts [format "%-42s %9s %9s" path setup hold]
foreach {name ends} $paths {
  lassign $ends from to
  set slacks {}
  foreach kind {max min} {
    set found [find_timing_paths -from [endpoint $from] -to [endpoint $to] -path_delay $kind]
    if { [llength $found] == 0 } {
      lappend slacks "none"
    } else {
      lappend slacks [format %.3f [get_property [lindex $found 0] slack]]
    }
  }
  puts [format "%-42s %9s %9s" $name {*}$slacks]
}
