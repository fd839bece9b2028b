# budget_case (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 300 [get_ports clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the register nearest the mean clock arrival.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 60 [get_ports din]
set_input_delay {*}$outside -min 10 [get_ports din]
set_output_delay {*}$outside -max 50 [get_ports dout]
set_output_delay {*}$outside -min 5 [get_ports dout]

# environment
set_load 2 [all_outputs]
