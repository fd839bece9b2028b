# divclk_block, func mode with the two clocks declared asynchronous, as a bad
# input of the synchronizer rule's test (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 300 [get_ports clk]
# The divided clock is defined on the buffer after the divider, where a flow's tree builder accepts it.
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 [get_pins div_buf/Y]
# The mux passes the divided clock in this mode.
set_case_analysis 0 [get_ports test_mode]
# Wrong on purpose: clk_div2 comes from clk, so every path between them is timed.
set_clock_groups -asynchronous -group clk -group clk_div2

# environment
set_input_transition 10 [all_inputs]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clk ports
set outside_a [at_mean_arrival clk]
set_input_delay {*}$outside_a -max 60 [get_ports din_a]
set_input_delay {*}$outside_a -min 10 [get_ports din_a]
set_output_delay {*}$outside_a -max 50 [get_ports dout_a]
set_output_delay {*}$outside_a -min -20 [get_ports dout_a]

# clk_div2 ports
set outside_b [at_mean_arrival clk_div2]
set_input_delay {*}$outside_b -max 60 [get_ports din_b]
set_input_delay {*}$outside_b -min 40 [get_ports din_b]
set_output_delay {*}$outside_b -max 50 [get_ports dout_b]
set_output_delay {*}$outside_b -min -20 [get_ports dout_b]
