#!/bin/bash
# Rate and latency of the workload run, frozen against patched
set -u
cd "$(dirname "$0")/.."

before=${1:-build/bench}/logs/test=workload.log
after=${2:-build/eco/bench}/logs/test=workload.log

failed=0
for figure in beam_rate_ksps lanes latency_cycles; do
    old=$(sed -n "s/^FIGURE $figure //p" "$before" 2>/dev/null)
    new=$(sed -n "s/^FIGURE $figure //p" "$after" 2>/dev/null)
    if [ -z "$old" ] || [ -z "$new" ]; then
        echo "eco_same_figures: $figure missing (frozen '${old}', patched '${new}')"
        failed=$((failed + 1))
    elif [ "$old" != "$new" ]; then
        echo "eco_same_figures: $figure changed from $old to $new"
        failed=$((failed + 1))
    else
        echo "eco_same_figures: $figure $new, unchanged"
    fi
done
[ "$failed" -eq 0 ]
