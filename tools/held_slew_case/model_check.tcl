read_liberty $::env(MODEL)
read_verilog wrapper.v
link_design tiny_top
read_sdc wrapper.sdc
set_operating_conditions -analysis_type on_chip_variation
report_checks -from [get_ports d_in] -path_delay min -format full_clock_expanded -digits 4
puts "hold slack d_in: [format %.4f [get_property [get_ports d_in] slack_min]]"
