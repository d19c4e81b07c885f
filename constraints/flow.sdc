source [file join [file dirname $::env(PROJECT_SDC)] func.sdc]

# scan ports
# the layout is repaired under the functional constraints, where scan_in has no hold check and
# scan_out no check at all. The flow gives both the hold check of the shift mode, with the same
# zero minimum delays at the mean clock arrival, so that hold repair covers the chain ends too.
# The chain paths themselves need nothing here, since a scan flop checks its scan data pin
# whatever scan_en holds.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
unset_path_exceptions -hold -from [get_ports scan_in[*]]
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_input_delay {*}$ring_arrival -min 0.0 [get_ports scan_in[8]]
unset_path_exceptions -hold -to [get_ports scan_out[*]]

# resets
# sign-off holds each reset port to a zero minimum delay in the shift mode, where test_mode
# bypasses the synchronizers; the flow gives the reset ports that removal check too, so that
# hold repair covers the path from each port into its synchronizer's asynchronous clear
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports ring_rst_n]
