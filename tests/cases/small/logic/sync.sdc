# sync_case (times in ps)
create_clock -name clk_a -period 500 [get_ports clk_a]
create_clock -name clk_b -period 400 [get_ports clk_b]

# The two clocks are unrelated, and din -> src_reg is the only clk_a path.
set_clock_groups -asynchronous -group clk_a -group clk_b

set_input_delay -clock clk_a 50 [get_ports din]
set_output_delay -clock clk_b 50 [get_ports dout]
