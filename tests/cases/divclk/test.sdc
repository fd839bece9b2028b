# divclk_block, test mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 300 [get_ports clk]
# The mux bypasses the divider, so the b registers run on clk and every port counts from it.
set_case_analysis 1 [get_ports test_mode]

# environment
set_input_transition 10 [all_inputs]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 60 [get_ports {din_a din_b}]
set_input_delay {*}$outside -min 10 [get_ports din_a]
set_input_delay {*}$outside -min 40 [get_ports din_b]
set_output_delay {*}$outside -max 50 [get_ports {dout_a dout_b}]
set_output_delay {*}$outside -min -20 [get_ports {dout_a dout_b}]
