#!/bin/bash
# Patched config case on the frozen RTL
set -u
cd "$(dirname "$0")/.."

tree=${1:-build/eco/tree}
case_name=${2:-config}
frozen=build/eco/frozen
log=build/eco/frozen_bench.log
run_log=build/eco/bench_frozen/logs/test=$case_name.log

fail() {
    echo "eco_frozen: FAIL, $*"
    exit 1
}

# Refuse a case that the patched model left as it was
[ -d "$tree/tests/cases/$case_name" ] || fail "$tree/tests/cases/$case_name is missing, run make eco-model"
if diff -rq "tests/cases/$case_name" "$tree/tests/cases/$case_name" > /dev/null; then
    fail "the copy's $case_name case is the checkout's, so the frozen RTL has nothing to fail on"
fi

# Put the checkout's RTL, testbench and scripts beside the copy's cases
echo "eco_frozen: the checkout's RTL with $tree/tests/cases/$case_name in $frozen"
mkdir -p "$frozen"
rsync -a --delete rtl tb scripts "$frozen/"
rsync -a --delete "$tree/tests/" "$frozen/tests/"
ln -sfn "$(realpath build)" "$frozen/build"

# Run the case there
rm -f "$run_log"
BENCH_BUILD=build/eco/bench_frozen BENCH_RUNS=$case_name "$frozen/scripts/run_bench.sh" > "$log" 2>&1
grep '^bench: test=' "$log"
verdict=$(awk -v run="test=$case_name" '$1 == "bench:" && $2 == run { print $3 }' "$log")
[ -n "$verdict" ] || fail "the $case_name run did not run, see $log"
[ "$verdict" = FAIL ] || fail "the $case_name run gave $verdict on the frozen RTL, expected FAIL"

# Accept only beat comparisons as the cause
total=$(grep -c '^error' "$run_log")
beats=$(grep -c '^error: [0-9.]* ns, core cycle [0-9]*: beat [0-9]* (output frame' "$run_log")
echo "eco_frozen: first errors of $run_log:"
grep -m 5 '^error' "$run_log" | cut -c 1-160 | sed 's/^/    /'
if grep -q -e '%Error' -e 'Assertion failed' "$run_log"; then
    fail "the run stopped on a simulator error, see $run_log"
fi
[ "$beats" -gt 0 ] && [ "$beats" -eq "$total" ] || fail "$beats of $total errors are beat comparisons, see $run_log"
echo "eco_frozen: PASS, the frozen RTL fails the patched $case_name case on $beats beat comparisons"
