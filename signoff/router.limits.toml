# noc_router: the specification's limits for the block, both configurations
kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.3

[[timing.clock]]
name = "*"
period_ns = 1.3
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "*"
input_pct = [0, 20]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["tests/cases/router/flow/func.sdc"]

[[mode]]
name = "bringup"
sdc = ["tests/cases/router/flow/bringup.sdc"]

[[crossing]]
scheme = "reset"
from = ["net_rst_n", "core_rst_n"]
reason = """net_rst_n clears all three reset synchronizer chains at once, and each chain is released through \
two flops; core_rst_n reaches only the first stage of the NI's two chains, which sample it, so the core reset \
is asserted and released on core_clk edges on the core side and on network clock edges on the network side"""
