# noc_router in func mode: the network domain runs on net_clk (ps, fF)

source /opt/signoff/sdc.tcl

set net_period 1300
set core_period 1300

# net_clk
create_clock -name net_clk -period $net_period [get_ports net_clk]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode select held at 0, so the clock mux passes net_clk to the network domain
set_case_analysis 0 [get_ports bringup]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a single timing view for every corner, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Network ports
set network_inputs [get_ports {node_x[*] node_y[*]}]
set network_outputs {}
foreach side {n e s w} {
    lappend network_inputs {*}[get_ports [list ${side}_in_valid ${side}_in_vc* ${side}_in_flit* ${side}_out_credit*]]
    lappend network_outputs {*}[get_ports [list ${side}_out_valid ${side}_out_vc* ${side}_out_flit* ${side}_in_credit*]]
}
set outside [at_mean_arrival net_clk]
set_input_delay {*}$outside -max [expr {0.20 * $net_period}] $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs
set_output_delay {*}$outside -max [expr {0.30 * $net_period}] $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs

# Core ports
set core_inputs [get_ports {inj_valid inj_flit[*] ej_ready}]
set core_outputs [get_ports {inj_ready ej_valid ej_flit[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.20 * $core_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.30 * $core_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Resets
# net_rst_n clears the reset synchronizers at once, and core_rst_n reaches only the first
# flip-flops of the NI's two synchronizers, which sample it; each synchronizer releases its
# reset on its second edge. So their paths are bounded to one period and have no hold or
# removal check.
set_max_delay -ignore_clock_latency [expr {min($net_period, $core_period)}] -from [get_ports {net_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {net_rst_n core_rst_n}]

# Clock domain crossings
# The dual-clock FIFOs pass Gray pointers into two-flop synchronizers and FIFO words that a
# synchronized pointer selects. Each direction is bounded to the shorter period, without
# clock latency, and has no hold check.
set crossing_bound [expr {min($net_period, $core_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks net_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks net_clk]
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks net_clk]
