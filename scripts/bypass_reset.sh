#!/bin/bash
# Core resets in bypassed blocks
set -u
cd "$(dirname "$0")/.."

kind=${1:-normal}
probe=tests/bypass_reset_probe.sv
run_name=reset_core
max_threshold=32767

fail() {
    echo "bypass_reset: FAIL, $*"
    exit 1
}

# Pick the kind
# normal: T 0, so every complete block is flagged and bypassed, and the probe
# must pass. unflagged: T at its maximum, so no block is flagged and the probe
# has nothing to judge. It must fail there while the bench itself passes.
case $kind in
    normal|unflagged) ;;
    *) fail "unknown kind $kind, use normal or unflagged" ;;
esac
[ -f "$probe" ] || fail "$probe is missing"
build=build/bypass_reset/$kind
output=build/bypass_reset/$kind.txt
log=$build/logs/test=$run_name.log
mkdir -p build/bypass_reset

# Build the bench with the probe and run reset_core
echo "bypass_reset: $kind, the bench with $probe in $build"
rm -f "$log"
BENCH_BUILD=$build BENCH_RUNS=$run_name BENCH_SOURCES=$probe scripts/run_bench.sh > "$output" 2>&1
status=$?
grep -e '^bench: test=' -e '^bench: build failed' "$output"
[ -s "$log" ] || fail "the $run_name run left no log, see $output"

# Rerun the built bench with the highest threshold
if [ "$kind" = unflagged ]; then
    echo "bypass_reset: rerunning with +probe_threshold=$max_threshold"
    period_ns=$(sed -n 's/^period_ns=//p' scripts/run_bench.sh)
    [ -n "$period_ns" ] || fail "no period_ns in scripts/run_bench.sh"
    log=$build/logs/test=$run_name,probe_threshold=$max_threshold.log
    timeout 120 "$build/obj/slc_tb" "+test=$run_name" +verilator+quiet "+period_ns=$period_ns" \
        "+probe_threshold=$max_threshold" > "$log" 2>&1
    status=$?
fi

# Show the first errors and the last reset that each partition saw
{
    grep -m 4 '^error: probe' "$log"
    grep -m 4 '^error: [0-9]' "$log"
    grep -m 1 '%Error' "$log"
} | cut -c 1-160 | sed 's/^/    /'
grep '^probe: .*core reset' "$log" | awk '{ last[$2] = $0 } END { for (part in last) print last[part] }' \
    | sort | cut -c 1-160 | sed 's/^/    /'

# Judge the run against its kind
case $kind in
    normal)
        [ "$status" -eq 0 ] || fail "the probe or the bench failed, see $log"
        landed=$(grep -c '^probe: .*core reset .* in a bypassed block with flags' "$log")
        [ "$landed" -gt 0 ] || fail "no core reset was reported in a bypassed block, see $log"
        echo "bypass_reset: PASS, $landed core resets of the four partitions landed in bypassed blocks with flags," \
            "with no weight written and no block excised"
        ;;
    unflagged)
        [ "$status" -ne 0 ] || fail "the probe passed with no flagged block"
        grep -q '%Error: .*: 0 flagged blocks in bypass' "$log" \
            || fail "the probe did not find its run without flagged blocks, see $log"
        grep -q '^error: probe.*lands outside a bypassed block with flags' "$log" \
            || fail "the probe did not place the core resets outside flagged blocks, see $log"
        grep -qx 'BENCH PASS' "$log" || fail "the bench itself failed, see $log"
        echo "bypass_reset: PASS, the probe fails as expected when no block is flagged, while the bench passes"
        ;;
esac
