source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set out $::env(REPORT_DIR)
set block_files {
  placed {3_place.odb 3_place.sdc}
  cts {4_cts.odb 4_cts.sdc}
  grt {5_1_grt.odb 5_1_grt.sdc}
  routed {5_2_route.odb 5_1_grt.sdc}
}
load_design {*}[dict get $block_files $stage]
set block [ord::get_db_block]

# placed layout and netlist, with the scan chains, for equivalence and early sign-off
if { $stage eq "placed" } {
  write_def $out/placed.def
  write_verilog $out/placed.v
}

# port budgets follow the tree once it stands
if { $stage ne "placed" } {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  source $::env(PROJECT_SDC)
}

switch $stage {
  placed - cts { estimate_parasitics -placement }
  grt {
    # the estimates foretell extraction, as in the trim of the clock tree
    set_extraction_rules_file $::env(RCX_RULES)
    estimate_parasitics -global_routing
  }
  routed {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/routed.spef
    read_spef $out/routed.spef
  }
}

set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup wns %7.3f tns %9.2f  hold wns %7.3f tns %9.2f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# cell area without fill
set cells 0
set area 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macros [expr {$macros + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
  }
}
puts $summary [format "standard cells %d, %.0f um2; macros %.0f um2" $cells $area $macros]

# overflow left by the global route and markers left by the router
proc count_lines { file pattern } {
  if { ![file exists $file] } {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line $pattern [read $stream]]
  close $stream
  return $count
}
if { $stage in {grt routed} } {
  set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
  puts $summary "global route over the adjusted capacity on [count_lines $congestion {^violation type}] gcell edges"
}
if { $stage eq "routed" } {
  puts $summary "router markers [count_lines $::env(REPORTS_DIR)/5_route_drc.rpt {^violation type}]"
}
close $summary

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/setup_endpoints_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $out/hold_endpoints_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out/setup_paths_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# hold into the memories, whose input hold exceeds a flop's clock to output
set memory_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memory_inputs {*}[get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"]
  }
}
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $memory_inputs -group_path_count 40 -endpoint_path_count 1 \
    -sort_by_slack -format end > $out/hold_memory_inputs_$corner.rpt
}

if { $stage ne "placed" } {
  source [file join [file dirname [info script]] clock_report.tcl]
  source [file join [file dirname [info script]] clock_regions.tcl]
}

# a trial global route shows the overflow that placement leaves
if { $stage eq "placed" } {
  source $::env(FASTROUTE_TCL)
  file delete -force $out/congestion.rpt
  global_route -allow_congestion -congestion_report_file $out/congestion.rpt
}
