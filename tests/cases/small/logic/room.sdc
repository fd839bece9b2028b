# room_case (times in ps)
create_clock -name clk -period 400 [get_ports clk]
set_input_transition 10 [all_inputs]

# The fan-out nets reach 54 ps of slew with an LVT driver and 65 ps with an RVT one
set_max_transition 59 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
