# scratchpad: the specification's limits for the block
kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 1.3

[[timing.clock]]
name = "*"
period_ns = 1.3
uncertainty_ns = [0.010, 0.025]

# The host port's clock in func, clk divided by two
[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.6
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "*"
input_pct = [0, 20]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
model = ["tests/cases/scratchpad/rtl/fakeram7_128x64_model.sv"]

[[mode]]
name = "func"
sdc = ["tests/cases/scratchpad/flow/func.sdc"]

[[mode]]
name = "test"
sdc = ["tests/cases/scratchpad/flow/test.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
reason = "rst_n is sampled by a two-flop synchronizer on clk, so the bank side's reset is asserted and released on clk edges, and the host side reads it as data from a register on clk that changes only where host_clk does not rise; host_rst_n is asserted asynchronously and released through a two-flop synchronizer"
