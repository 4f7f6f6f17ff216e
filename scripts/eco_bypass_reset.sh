#!/bin/bash
# Core reset in bypassed blocks, by the bypass probe in the reset_core run
set -u
cd "$(dirname "$0")/.."

kind=${1:-patched}
tree=${2:-build/eco/tree}
probe=tests/bypass_reset_probe.sv
run_name=reset_core
max_threshold=32767

fail() {
    echo "eco_bypass_reset: FAIL, $*"
    exit 1
}

# Pick the tree, build folder and expected verdict
# patched: the copy's RTL, which must pass. frozen: the checkout's RTL, where
# the engine steps and the canceller excises flagged blocks at mu 15, which must
# fail. unflagged: the copy's RTL with T at its maximum, where no block is
# flagged, so the probe has nothing to judge and must fail.
case $kind in
    patched|unflagged) root=$tree; build=build/eco/bypass_reset ;;
    frozen) root=.; build=build/eco/bypass_reset_frozen ;;
    *) fail "unknown kind $kind, use patched, frozen or unflagged" ;;
esac
[ -f "$root/$probe" ] || fail "$root/$probe is missing, run make eco-tree"
log=$build/logs/test=$run_name.log

# Build the bench with the probe and run reset_core
echo "eco_bypass_reset: $kind, the RTL of $root"
rm -f "$log"
(cd "$root" && BENCH_BUILD=$build BENCH_RUNS=$run_name BENCH_SOURCES=$probe scripts/run_bench.sh) \
    > "build/eco/bypass_reset_$kind.txt" 2>&1
status=$?
grep -e '^bench: test=' -e '^bench: build failed' "build/eco/bypass_reset_$kind.txt"
[ -s "$log" ] || fail "the $run_name run left no log, see build/eco/bypass_reset_$kind.txt"

# Rerun the built bench with the highest threshold
if [ "$kind" = unflagged ]; then
    echo "eco_bypass_reset: rerunning with +probe_threshold=$max_threshold"
    period_ns=$(sed -n 's/^period_ns=//p' "$root/scripts/run_bench.sh")
    log=$build/logs/test=$run_name,probe_threshold=$max_threshold.log
    (cd "$root" && timeout 120 "$build/obj/slc_tb" "+test=$run_name" +verilator+quiet "+period_ns=$period_ns" \
        "+probe_threshold=$max_threshold") > "$log" 2>&1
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
probe_errors=$(grep -c '^error: probe' "$log")
excised=$(grep -c 'excised, but no block of a generated stream may be flagged' "$log")
case $kind in
    patched)
        [ "$status" -eq 0 ] || fail "the probe or the bench failed on the patched RTL, see $log"
        landed=$(grep -c '^probe: .*core reset .* in a bypassed block with flags' "$log")
        [ "$landed" -gt 0 ] || fail "no core reset was reported in a bypassed block, see $log"
        echo "eco_bypass_reset: PASS, $landed core resets of the four partitions landed in bypassed blocks with flags," \
            "with no weight written and no block excised"
        ;;
    frozen)
        [ "$status" -ne 0 ] || fail "the frozen RTL passed the bypass run"
        grep -q '^error: probe.*the weight macro is written in bypass' "$log" \
            || fail "the probe did not see the weights written, see $log"
        [ "$excised" -gt 0 ] || fail "the bench saw no excised beat, see $log"
        echo "eco_bypass_reset: PASS, the frozen RTL fails as expected: $probe_errors probe reports," \
            "$excised excised beats in the bench"
        ;;
    unflagged)
        [ "$status" -ne 0 ] || fail "the probe passed with no flagged block"
        grep -q '%Error: .*: 0 flagged blocks in bypass' "$log" \
            || fail "the probe did not find its run without flagged blocks, see $log"
        grep -q '^error: probe.*lands outside a bypassed block with flags' "$log" \
            || fail "the probe did not place the core resets outside flagged blocks, see $log"
        grep -qx 'BENCH PASS' "$log" || fail "the bench itself failed, see $log"
        echo "eco_bypass_reset: PASS, the probe fails as expected when no block is flagged, while the bench passes"
        ;;
esac
