if {[info exists ::env(LEFS)] && [llength [info commands read_lef]]} { foreach lef $::env(LEFS) { read_lef $lef } }
read_liberty $::env(LIB)
read_verilog $::env(NETLIST)
link_design tiny
read_sdc tiny.sdc
if {[info exists ::env(EXTRA_SDC)]} { read_sdc $::env(EXTRA_SDC) }
set_operating_conditions -analysis_type on_chip_variation
report_checks -from [get_ports d_in] -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 4
foreach pin {u_join/Y u_drive/X} {
  puts "slew $pin early fall [format %.4f [expr {[get_property [get_pins $pin] slew_min_fall]}]] rise [format %.4f [get_property [get_pins $pin] slew_min_rise]]"
}
puts "hold slack d_in: [format %.4f [get_property [get_ports d_in] slack_min]]"
