# scratchpad in func mode: the host port runs on clk divided by two (ps, fF)

source /opt/signoff/sdc.tcl

set clk_period 1300

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# clk_div2
# Created on the clock mux's output, the first gate after the divider register: on the
# register's own output the tree builder crashes. Case analysis leaves the divider as the
# mux's only timed input, so OpenSTA takes the latency from clk through the divider's
# clock-to-output arc, and no select register lies on the way.
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 [get_pins u_clocks.u_clk_mux/Y]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode held at 0, so the clock mux passes the divided clock to the host port
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a single timing view for every corner, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Requester ports
set requester_inputs [get_ports {req_valid[*] req_write[*] req_addr[*] req_wdata[*] req_be[*] req_tag[*] resp_ready[*]}]
set requester_outputs [get_ports {req_ready[*] resp_valid[*] resp_write[*] resp_tag[*] resp_rdata[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.20 * $clk_period}] $requester_inputs
set_input_delay {*}$outside -min 0 $requester_inputs
set_output_delay {*}$outside -max [expr {0.30 * $clk_period}] $requester_outputs
set_output_delay {*}$outside -min 0 $requester_outputs

# Host port
# The host is clocked by host_clk, the block's own output, so its budgets count from the
# divided clock's edge at that port.
set host_period [expr {2 * $clk_period}]
set host_inputs [get_ports {host_req_valid host_req_write host_req_addr[*] host_req_wdata[*] host_resp_ready}]
set host_outputs [get_ports {host_req_ready host_resp_valid host_resp_rdata[*] host_resp_error}]
set outside [list -clock clk_div2]
# The sign-off helper refuses to replace a delay with a reference pin, and the flow reads
# this file twice before the tree, so the pin is named only once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend outside -reference_pin [get_ports host_clk]
}
set_input_delay {*}$outside -max [expr {0.20 * $host_period}] $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max [expr {0.30 * $host_period}] $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Resets
# rst_n reaches only the first flip-flop of the bank side's synchronizer, and host_rst_n
# clears the host side's synchronizer and reaches nothing else, so their paths are bounded
# to one period and have no hold or removal check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
