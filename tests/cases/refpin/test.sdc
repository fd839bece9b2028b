# refpin_block, test mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 300 [get_ports clk]
# The mux bypasses the divider, so the host registers and host_clk carry clk.
set_case_analysis 1 [get_ports test_mode]

# environment
set_input_transition 10 [all_inputs]
set_load 2 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# core ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 60 [get_ports core_din]
set_input_delay {*}$outside -min 10 [get_ports core_din]
set_output_delay {*}$outside -max 50 [get_ports core_dout]
set_output_delay {*}$outside -min -20 [get_ports core_dout]

# host ports
# Counted from clk's edge at host_clk. The pin is named only once the tree is taken as built,
# as in func.
set outside [list -clock clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend outside -reference_pin [get_ports host_clk]
}
set_input_delay {*}$outside -max 60 [get_ports host_din]
set_input_delay {*}$outside -min 0 [get_ports host_din]
set_output_delay {*}$outside -max 90 [get_ports host_dout]
set_output_delay {*}$outside -min 0 [get_ports host_dout]
