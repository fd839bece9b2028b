# pick_case in bringup with both clocks defined, where the mux passes clk_a to both domains (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 500 [get_ports clk_b]
set_case_analysis 1 [get_ports sel]

# environment
set_input_transition 10 [all_inputs]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ports
set outside [at_mean_arrival clk_a]
set_input_delay {*}$outside -max 60 [get_ports {din_a din_b}]
set_input_delay {*}$outside -min 11.5 [get_ports {din_a din_b}]
set_output_delay {*}$outside -max 50 [get_ports {dout_a dout_b}]
set_output_delay {*}$outside -min -20 [get_ports {dout_a dout_b}]
