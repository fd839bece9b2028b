# reference_case (times in ps)
create_clock -name clk -period 400 [get_ports clk]
set_propagated_clock [all_clocks]

# Budgets from the clock arrival at ref_reg, as a block's port budgets follow its tree
set_input_delay -clock clk -reference_pin [get_pins ref_reg/CLK] -max 80 [get_ports din]
set_input_delay -clock clk -reference_pin [get_pins ref_reg/CLK] -min 0 [get_ports din]
set_output_delay -clock clk -max 60 [get_ports dout]
set_output_delay -clock clk -min 0 [get_ports dout]
set_load 2 [all_outputs]
