# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test ports
# the tester holds test_mode high while it shifts, so the reset synchronizers are bypassed and every
# register is held out of reset by the reset ports directly, not by a synchronizer flop that is itself on a chain
set_case_analysis 1 [get_ports test_mode]
# scan_en is high for the whole shift, so only chain paths are timed and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ports on clk
# with test_mode high the reset ports drive the registers' reset pins directly, so here they are timed
# like any other input of their domain instead of being bounded as asynchronous inputs
set core_arrival [at_mean_arrival clk]
set core_inputs [get_ports {rst_n snap_valid snap_frame snap_data[*] snap_bin[*] beam_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {snap_ready beam_valid beam_data[*] beam_index[*] beam_bin[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 20.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 20.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# ports on ring_clk
set ring_arrival [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_arrival -max 20.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 20.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# crossings between clk and ring_clk
# the tester's two clocks have no stated phase, and every functional path between the domains ends at a
# synchronizer's first stage or at handshake data, so it keeps the functional bound instead of a timed check
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound for the ring to core direction
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the clocks have no phase relation, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same for the ring to core direction
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
