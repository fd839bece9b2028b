# refpin_block, func mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 300 [get_ports clk]
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 [get_pins clk_mux/Y]
# The mux passes the divided clock in this mode.
set_case_analysis 0 [get_ports test_mode]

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
# The host logic runs on host_clk, so its budgets count from the divided clock's edge at that port.
# The sign-off helper refuses to replace a delay with a reference pin, so the pin is named only
# once the tree is taken as built.
set outside [list -clock clk_div2]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend outside -reference_pin [get_ports host_clk]
}
set_input_delay {*}$outside -max 120 [get_ports host_din]
set_input_delay {*}$outside -min 0 [get_ports host_din]
set_output_delay {*}$outside -max 180 [get_ports host_dout]
set_output_delay {*}$outside -min 0 [get_ports host_dout]
