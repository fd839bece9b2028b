include = "signoff/scratchpad.limits.toml"
design = "tests/cases/scratchpad/design.json"

# final names a flow result without its extension: the start by default, or another layout
# with -D final=DIRECTORY/final. layout names the run's figures in runs/signoff.csv.
name = "scratchpad-$layout"

[vars]
layout = "start"
final = "build/scratchpad/start/6_final"

[files]
synth = "build/scratchpad/start/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

# The workload runs the requester ports' traffic in func mode
[power]
workload = "+test=traffic +seed=1"
