include = "signoff/router.limits.toml"
design = "tests/cases/router/design.json"

# final names a flow result without its extension: the start by default, or the tool's
# result with -D final=DIRECTORY/final
[vars]
final = "build/router/start/6_final"

[files]
synth = "build/router/start/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

# The workload runs both clocks at the signed-off period
[power]
workload = "+test=traffic +seed=1 +core_ns=1.3"
