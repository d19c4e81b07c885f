create_clock -name clk -period 7.143 [get_ports clk]
set_clock_uncertainty -hold 0.05 clk
set_propagated_clock [get_clocks clk]
set_input_delay 1.855 -clock clk -min [get_ports {d_in en_in}]
set_input_delay 5.551 -clock clk -max [get_ports {d_in en_in}]
set_load -pin_load 0.02 [get_ports q]
set_output_delay 0 -clock clk [get_ports q]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
