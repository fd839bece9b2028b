include = "signoff/router.limits.toml"
design = "tests/cases/router/design-reduced.json"

# final names a flow result without its extension: the start by default, or the tool's
# result with -D final=DIRECTORY/final. layout names the run's figures in runs/signoff.csv.
name = "router-reduced-$layout"

[vars]
layout = "start"
final = "build/router-reduced/start/6_final"

[files]
synth = "build/router-reduced/start/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

# The workload runs both clocks at the signed-off period
[power]
workload = "+test=traffic +seed=1 +core_ns=1.3"

# The asynchronous FIFOs between the clocks: Gray pointers through two-flop synchronizers (three for
# the injection FIFO's write pointer) (the
# top bit of each binary pointer equals the Gray one, so synthesis keeps one register), and
# FIFO words read under the synchronized write pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_ni.u_eject_fifo.rd_binary[2]", "u_ni.u_eject_fifo.rd_gray", "u_ni.u_eject_fifo.wr_binary[2]",
        "u_ni.u_eject_fifo.wr_gray", "u_ni.u_inject_fifo.rd_binary[2]", "u_ni.u_inject_fifo.rd_gray",
        "u_ni.u_inject_fifo.wr_binary[2]", "u_ni.u_inject_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer, or three flops for the injection FIFO's write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ni.u_eject_fifo.storage", "u_ni.u_inject_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"
