# fanout_case (times in ps)
create_clock -name clk -period 400 [get_ports clk]
set_input_delay -clock clk 50 [get_ports {sel_in a other_in}]
set_output_delay -clock clk 50 [get_ports {q0 q1 q2 q3 other_q}]
