# small_block, func mode (times in ps, loads in fF)

# clocks
create_clock -name core_clk -period 400 [get_ports core_clk]
create_clock -name net_clk -period 350 [get_ports net_clk]

# The network side runs on net_clk in this mode.
set_case_analysis 0 [get_ports clk_sel]

# core_clk inputs and resets
set_input_delay -clock core_clk -max 80 [get_ports {in_valid in_data[*]}]
set_input_delay -clock core_clk -min 10 [get_ports {in_valid in_data[*]}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# SRAM read data leaves the block unregistered. The receiving register wants
# 300 ps of hold after the edge, so the read path must be padded with hold cells.
set_output_delay -clock core_clk -max 40 [get_ports {sram_q[*]}]
set_output_delay -clock core_clk -min -300 [get_ports {sram_q[*]}]

# net_clk side
set_input_delay -clock net_clk 0 [get_ports net_rst_n]
set_output_delay -clock net_clk -max 60 [get_ports {out_data[*] out_event}]
set_output_delay -clock net_clk -min 0 [get_ports {out_data[*] out_event}]

# Toggle crossing into the two-flop synchronizer. The bound keeps the first
# stage's wire short, and hold is meaningless between unrelated clocks.
set_max_delay 350 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks net_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks net_clk]

# environment
set_load 2 [all_outputs]
set_max_fanout 16 [current_design]
