lassign $argv lanes out mode
set sources [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# libraries, slow corner
# the standard cells come first because the first library sets the time and capacitance units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# settings
set_thread_count 4
set_design_rules -same_polarity
# the sign-off rtl check pairs registers by name, so constant and equal registers must survive
set_register_policy keep
set_keep_registers

# design
read_rtl -top berea_bf -parameter LANES=$lanes {*}$sources
link_design
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
# a gate whose enable is constant would otherwise be dropped, and scan needs every gate
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
read_sdc -read_dir /opt/signoff constraints/func.sdc

# synthesis
if {$mode eq "stages"} {
    synthesize -stages $out/stages
} else {
    synthesize
}

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -path_count 10 -format end > $out/endpoints.txt
report_check_types > $out/design_rules.txt

# cell summary
set total 0
set total_area 0.0
array set count {buffer 0 tie 0 flop 0 latch 0 clock_gate 0 macro 0 logic 0}
array set area {buffer 0.0 tie 0.0 flop 0.0 latch 0.0 clock_gate 0.0 macro 0.0 logic 0.0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    switch -glob -- $master {
        RM_IHPSG13_* { set kind macro }
        sg13g2_buf_* - sg13g2_dlygate* { set kind buffer }
        sg13g2_tie* { set kind tie }
        sg13g2_slgcp_* - sg13g2_lgcp_* { set kind clock_gate }
        sg13g2_df* - sg13g2_sdf* { set kind flop }
        sg13g2_dl* { set kind latch }
        default { set kind logic }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
}
set summary [open $out/summary.txt w]
puts $summary [format "%-28s %8s %14s" kind cells "area (um2)"]
puts $summary [format "%-28s %8d %14.1f" total $total $total_area]
set kept [expr {$total - $count(buffer) - $count(tie)}]
set kept_area [expr {$total_area - $area(buffer) - $area(tie)}]
puts $summary [format "%-28s %8d %14.1f" "without buffers and ties" $kept $kept_area]
set standard [expr {$kept - $count(macro)}]
set standard_area [expr {$kept_area - $area(macro)}]
puts $summary [format "%-28s %8d %14.1f" "  of which standard cells" $standard $standard_area]
foreach kind {flop latch clock_gate logic macro buffer tie} {
    puts $summary [format "%-28s %8d %14.1f" $kind $count($kind) $area($kind)]
}
puts $summary [format "%-28s %8s" "worst setup slack (ns)" [format %.3f [worst_slack -max]]]
close $summary

write_netlist $out/berea_bf.v
