if {[info exists ::env(LEFS)] && [llength [info commands read_lef]]} { foreach lef $::env(LEFS) { read_lef $lef } }
read_liberty $::env(LIB)
read_verilog $::env(NETLIST)
link_design tiny
read_sdc tiny.sdc
if {[info exists ::env(EXTRA_SDC)]} { read_sdc $::env(EXTRA_SDC) }
set_operating_conditions -analysis_type on_chip_variation
write_timing_model -library_name tiny_model -cell_name tiny $::env(MODEL)
