# small_block, bringup mode (times in ps, loads in fF)

# clocks
create_clock -name core_clk -period 400 [get_ports core_clk]

# The network side runs on core_clk in this mode, so the toggle crossing is an
# ordinary synchronous path and is timed without exceptions.
set_case_analysis 1 [get_ports clk_sel]

# inputs and resets
set_input_delay -clock core_clk -max 80 [get_ports {in_valid in_data[*]}]
set_input_delay -clock core_clk -min 10 [get_ports {in_valid in_data[*]}]
set_input_delay -clock core_clk 0 [get_ports {core_rst_n net_rst_n}]

# SRAM read data, as in func
set_output_delay -clock core_clk -max 40 [get_ports {sram_q[*]}]
set_output_delay -clock core_clk -min -300 [get_ports {sram_q[*]}]

# network side outputs
set_output_delay -clock core_clk -max 60 [get_ports {out_data[*] out_event}]
set_output_delay -clock core_clk -min 0 [get_ports {out_data[*] out_event}]

# environment
set_load 2 [all_outputs]
set_max_fanout 16 [current_design]
