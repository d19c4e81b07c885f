# hold repair on the extracted layout
# extraction moves hold slack by some tens of picoseconds either way against the global route
# estimates, and the SRAM inputs sit close to their margin. One round of hold repair on the routed
# wires takes the ends that fell below it, and only their nets are routed again.
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(PROJECT_SDC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

set places [dict create]
foreach inst [$block getInsts] {
  dict set places $inst [$inst getLocation]
}

source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement

# nets of new and moved cells lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $places $inst] && [dict get $places $inst] eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route repair: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args
if { [repair_antennas] } {
  detailed_route {*}$::all_args
}
