#!/usr/bin/env bash
# ORFS stage by stage, rerun only where inputs changed: run_flow.sh CONFIG WORK_HOME [LAST_STAGE]
# A stage's stamp hashes the previous stamp with the content of the stage's inputs, so a
# change reruns its stage and every later one, whatever the files' dates say.
set -euo pipefail

config=$(realpath "$1")
work_home=$(realpath -m "$2")
last_stage=${3:-finish}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NUM_CORES=${NUM_CORES:-$(nproc)}

# A configuration may include another block's, as a netlist drop includes the router's, so the
# flow folder, the settings files and the RTL are taken from make's own reading of it
config_value() {
    printf 'include %s\nprint:\n\t@echo $(%s)\n' "$config" "$1" |
        make -s --no-print-directory -f - print
}
flow_dir=$(config_value MAKEFILE_LIST | tr ' ' '\n' | grep '/flow\.mk$' | head -1 | xargs -r dirname)
[ -n "$flow_dir" ] && [ -f "$flow_dir/flow.mk" ] || { echo "run_flow: $config includes no flow.mk" >&2; exit 1; }
design=$(config_value DESIGN_NAME)
[ -n "$design" ] || { echo "run_flow: $config sets no DESIGN_NAME" >&2; exit 1; }
# func.sdc is the flow's own; every other mode's SDC is first read on the built tree
later_sdcs=$(ls "$flow_dir"/*.sdc | grep -v '/func\.sdc$' | sort | tr '\n' ' ')
# innermost first, so that flow.mk leads and the given configuration comes last (make lists
# its standard input as a temporary file ahead of them)
settings=$(config_value MAKEFILE_LIST | tr ' ' '\n' | grep . | tail -n +2 | tac | xargs realpath)
rtl_files=$(config_value VERILOG_FILES | tr ' ' '\n' | grep . | sort | tr '\n' ' ')
[ -n "$rtl_files" ] || { echo "run_flow: $config names no RTL" >&2; exit 1; }

stages=(synth floorplan place cts grt route finish)
declare -A section=([synth]=synthesis [floorplan]=floorplan [place]=placement [cts]="clock tree"
                    [grt]="global route" [route]="detailed route" [finish]=finishing)
declare -A files=(
    [synth]="$flow_dir/func.sdc $flow_dir/libraries.tcl $flow_dir/modes.tcl $rtl_files"
    [floorplan]="$flow_dir/macro_place.tcl"
    [place]=""
    [cts]="$flow_dir/pre_cts.tcl $flow_dir/post_cts.tcl $later_sdcs"
    [grt]="$flow_dir/pre_grt.tcl $flow_dir/post_grt.tcl"
    [route]=""
    [finish]="$(ls "$flow_dir"/final_report.tcl 2>/dev/null || true)")
declare -A targets=(
    [synth]="do-yosys-canonicalize do-yosys do-1_synth"
    [floorplan]=do-floorplan
    [place]=do-place
    [cts]=do-cts
    [grt]=do-grt
    [route]="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"
    [finish]="do-finish do-gds")
declare -A product=([synth]=1_synth.odb [floorplan]=2_floorplan.odb [place]=3_place.odb [cts]=4_cts.odb
                    [grt]=5_1_grt.odb [route]=5_route.odb [finish]=6_final.gds)

# The lines of the settings files under one stage heading, or with "" those before the
# first heading
flow_section() {
    for file in $settings; do
        awk -v want="$1" '
            /^# (synthesis|floorplan|placement|clock tree|global route|detailed route|finishing)$/ { current = substr($0, 3); next }
            current == want { print }
        ' "$file"
    done
}

results=$work_home/results/asap7/$design/base
mkdir -p "$work_home/stamps"
previous=""
for stage in "${stages[@]}"; do
    for file in ${files[$stage]}; do
        [ -f "$file" ] || { echo "run_flow: $file is missing" >&2; exit 1; }
    done
    stamp=$( { echo "$previous"; echo "$stage"; flow_section ""; flow_section "${section[$stage]}";
               for file in ${files[$stage]}; do echo "${file##*/}"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
    stamp_file=$work_home/stamps/$stage.sha256
    if [ -f "$results/${product[$stage]}" ] && [ "$(cat "$stamp_file" 2>/dev/null)" = "$stamp" ]; then
        echo "run_flow: $stage is up to date"
    else
        rm -f "$stamp_file"
        echo "run_flow: $stage"
        start=$SECONDS
        make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$config" WORK_HOME="$work_home" \
            NUM_CORES="$NUM_CORES" ${targets[$stage]}
        [ -f "$results/${product[$stage]}" ] || { echo "run_flow: $stage left no ${product[$stage]}" >&2; exit 1; }
        echo "$stamp" > "$stamp_file"
        printf '%s\t%s\t%d\n' "$stage" "$(date -u +%FT%TZ)" $((SECONDS - start)) >> "$work_home/stamps/times.tsv"
    fi
    previous=$stamp
    [ "$stage" = "$last_stage" ] && break
done
