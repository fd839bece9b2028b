# scratchpad in test mode: the clock mux bypasses the divider, so the host port runs on clk (ps, fF)

source /opt/signoff/sdc.tcl

set clk_period 1300

# clk
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode held at 1, so the clock mux passes clk to the host port
set_case_analysis 1 [get_ports test_mode]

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
# clock's edge at that port.
set host_inputs [get_ports {host_req_valid host_req_write host_req_addr[*] host_req_wdata[*] host_resp_ready}]
set host_outputs [get_ports {host_req_ready host_resp_valid host_resp_rdata[*] host_resp_error}]
set outside [list -clock clk]
# The sign-off helper refuses to replace a delay with a reference pin, and the flow reads
# this file twice before the tree, so the pin is named only once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend outside -reference_pin [get_ports host_clk]
}
set_input_delay {*}$outside -max [expr {0.20 * $clk_period}] $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max [expr {0.30 * $clk_period}] $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Resets
# rst_n reaches only the first flip-flop of the bank side's synchronizer, and host_rst_n
# clears the host side's synchronizer and reaches nothing else, so their paths are bounded
# to one period and have no hold or removal check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
