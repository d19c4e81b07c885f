# typical-corner delays of the final layout, for a timed gate-level run

foreach library $::env(GLITCH_LIBERTY) {
    read_liberty $library
}
read_db $::env(GLITCH_ODB)

# the extractor writes '/' as its divider, and the flat names hold dots of their own
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GLITCH_SPEF)] 1]
read_spef $::env(GLITCH_SPEF)
sta::set_path_divider /

create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

write_sdf -divider / -include_typ -digits 4 -no_timestamp $::env(GLITCH_SDF)

# mean clock arrival at the register clock pins
foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    puts [format "CLOCK ARRIVAL %s %d %.4f" $clock $count [expr {$count ? $total / $count : 0.0}]]
}
puts "SDF WRITTEN"
