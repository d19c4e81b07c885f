# power of one traced window on the sign-off database and parasitics

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_db $::env(POWER_ODB)

# the extractor writes '/' as its divider, and the flat names hold dots of their own
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

create_clock -name clk -period $::env(POWER_CLK_PERIOD) [get_ports clk]
create_clock -name ring_clk -period $::env(POWER_RING_CLK_PERIOD) [get_ports ring_clk]
set_propagated_clock [all_clocks]

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set figures [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list $name [get_property $instance ref_name] {*}$figures] \t]
}
close $table
puts "POWER TABLE WRITTEN"
