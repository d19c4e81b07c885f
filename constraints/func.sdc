# clocks
create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test ports
# the chip ties test_mode low outside test, so the reset synchronizers are never bypassed here
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside test, so every flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# snapshot input
set core_arrival [at_mean_arrival clk]
set snapshot_inputs [get_ports {snap_valid snap_frame snap_data[*] snap_bin[*]}]
set_input_delay {*}$core_arrival -max 3.5 $snapshot_inputs
set_input_delay {*}$core_arrival -min 0.0 $snapshot_inputs
set_output_delay {*}$core_arrival -max 4.0 [get_ports snap_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports snap_ready]

# beam output
set beam_outputs [get_ports {beam_valid beam_data[*] beam_index[*] beam_bin[*]}]
set_output_delay {*}$core_arrival -max 4.0 $beam_outputs
set_output_delay {*}$core_arrival -min 0.0 $beam_outputs
set_input_delay {*}$core_arrival -max 3.5 [get_ports beam_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports beam_ready]

# register ring
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 16.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# resets
# both resets are asserted at any time and released through a two-stage synchronizer in their own domain,
# so only the wire from the port is bounded, to less than one core period
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# a reset port has no clock, so hold against it means nothing and the synchronizer takes care of release
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# every such path ends at a synchronizer's first stage or at data that a four-phase handshake holds still,
# so the path is bounded to less than one core period instead of timed against either clock
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound for the ring to core direction
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks have no phase relation, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same for the ring to core direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan ports
# chains 0 to 7 shift on clk and chain 8 on ring_clk; each output gets a zero delay on its chain's clock
# only so that it has a clock, since the false path below removes the check
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival 0.0 $core_scan_out
set_output_delay {*}$ring_arrival 0.0 [get_ports scan_out[8]]
# scan_in reaches only the scan data pins, which scan_en low deselects, so it is bounded like a static input
set_max_delay 7.0 -ignore_clock_latency -from [get_ports scan_in[*]]
# a static input has no hold requirement
set_false_path -hold -from [get_ports scan_in[*]]
# the chains only shift with scan_en high, which case analysis rules out above, so scan_out carries nothing
set_false_path -to [get_ports scan_out[*]]
