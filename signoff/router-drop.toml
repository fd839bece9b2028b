include = "signoff/router.limits.toml"
design = "tests/cases/router-drop/design.json"

# final names a flow result without its extension: the start by default, or the tool's
# result with -D final=DIRECTORY/final. layout names the run's figures in runs/signoff.csv.
name = "router-drop-$layout"

[vars]
layout = "start"
final = "build/router-drop/start/6_final"

[files]
synth = "build/router-drop/start/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

# The workload runs both clocks at the signed-off period
[power]
workload = "+test=traffic +seed=1 +core_ns=1.3"

# The asynchronous FIFOs between the clocks: Gray pointers through two-flop synchronizers, three
# for the injection FIFO's write pointer (the top bit of each binary pointer equals the Gray one,
# so synthesis keeps one register, and the drop's netlist may keep the other one than the first
# router's), and FIFO words read under the synchronized write pointer
[[crossing]]
scheme = "synchroniser"
from = ["u_ni.u_eject_fifo.rd_binary[3]", "u_ni.u_eject_fifo.rd_gray", "u_ni.u_eject_fifo.wr_binary[3]",
        "u_ni.u_eject_fifo.wr_gray", "u_ni.u_inject_fifo.rd_gray", "u_ni.u_inject_fifo.wr_binary[3]",
        "u_ni.u_inject_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer, or three flops for the injection FIFO's write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ni.u_eject_fifo.storage", "u_ni.u_inject_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"
