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
