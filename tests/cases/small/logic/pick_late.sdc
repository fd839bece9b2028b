# pick_case with its environment set after the port budgets (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 500 [get_ports clk_b]
set_clock_groups -asynchronous -group clk_a -group clk_b
set_case_analysis 0 [get_ports sel]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clk_a ports
set outside_a [at_mean_arrival clk_a]
set_input_delay {*}$outside_a -max 60 [get_ports din_a]
set_input_delay {*}$outside_a -min 11.5 [get_ports din_a]
set_output_delay {*}$outside_a -max 50 [get_ports dout_a]
set_output_delay {*}$outside_a -min -20 [get_ports dout_a]

# clk_b ports
set outside_b [at_mean_arrival clk_b]
set_input_delay {*}$outside_b -max 60 [get_ports din_b]
set_input_delay {*}$outside_b -min 30 [get_ports din_b]
set_output_delay {*}$outside_b -max 50 [get_ports dout_b]
set_output_delay {*}$outside_b -min -20 [get_ports dout_b]

# environment
set_input_transition 10 [all_inputs]
set_load 2 [all_outputs]
