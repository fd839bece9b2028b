#!/usr/bin/env bash
# Stream a layout's DEF to GDS with the flow's own klayout step: stream_gds.sh CONFIG WORK_HOME DEF GDS
# The DEF is copied into a flow variant of its own, so that the technology file's LEF paths and
# the merged cell layouts are exactly those of the flow's 6_final.gds.
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: stream_gds.sh CONFIG WORK_HOME DEF GDS" >&2
    exit 2
fi
config=$(realpath "$1")
work_home=$(realpath -m "$2")
def=$(realpath "$3")
gds=$(realpath -m "$4")
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

variant=stream
rm -rf "$work_home"/{results,objects,logs,reports}/asap7/noc_router/$variant
results=$work_home/results/asap7/noc_router/$variant
mkdir -p "$results" "$work_home"/{objects,logs,reports}/asap7/noc_router/$variant
cp "$def" "$results/6_final.def"

env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" \
    WORK_HOME="$work_home" FLOW_VARIANT=$variant do-gds
[ -s "$results/6_final.gds" ] || { echo "stream_gds: the flow left no GDS" >&2; exit 1; }
cp "$results/6_final.gds" "$gds"
