#!/usr/bin/env bash
# Samples the resident memory of a running process every few seconds, with the
# last memory mark of its log, as a TSV on stdout.
# usage: sample_memory.sh PID LOG [SECONDS]
set -u
pid=$1
log=$2
period=${3:-2}
begin=$(date +%s.%N)
printf 'seconds\trss_mb\tpeak_mb\tlast_mark\n'
while [ -r /proc/$pid/status ]; do
    rss=$(awk '/^VmRSS:/ {print int($2 / 1024)}' /proc/$pid/status 2>/dev/null)
    peak=$(awk '/^VmHWM:/ {print int($2 / 1024)}' /proc/$pid/status 2>/dev/null)
    [ -n "$rss" ] || break
    mark=$(grep -a '^memory: ' "$log" 2>/dev/null | tail -1 | sed -e 's/^memory: *//' -e 's/ *rss_mb.*//')
    now=$(date +%s.%N)
    printf '%.0f\t%s\t%s\t%s\n' "$(echo "$now - $begin" | bc)" "$rss" "$peak" "${mark:-start}"
    sleep "$period"
done
