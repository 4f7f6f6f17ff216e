#!/bin/bash
# Patched cases on the frozen RTL
set -u
cd "$(dirname "$0")/.."

tree=${1:-build/eco/tree}
frozen=${2:-build/eco/frozen}
log=build/eco/frozen_bench.log

# Copy the patched project and put the checkout's RTL back into it
echo "eco_frozen: copying $tree to $frozen with the checkout's RTL"
mkdir -p "$frozen"
rsync -a --delete --exclude=/build --exclude=/rtl "$tree/" "$frozen/"
rsync -a --delete rtl/ "$frozen/rtl/"
ln -sfn "$(realpath build)" "$frozen/build"

# Run every bench run there
BENCH_BUILD=build/eco/bench_frozen "$frozen/scripts/run_bench.sh" > "$log" 2>&1
grep -e '^bench: test=' -e 'passed,' "$log"

# Name the case that each run plays
case_of() {
    case $1 in
        workload|out_hold) echo workload ;;
        stop_input) echo gap_frame ;;
        leak90|echo_range|first_block|config|lookalike|gap_middle) echo "$1" ;;
        *) echo "" ;;
    esac
}

# A run whose case the patched model changed must fail, every other run must pass
runs=0
wrong=0
while read -r _ run verdict _; do
    name=${run#test=}
    name=${name%%,*}
    case=$(case_of "$name")
    want=PASS
    if [ -n "$case" ] && ! diff -q "tests/cases/$case" "$tree/tests/cases/$case" > /dev/null; then
        want=FAIL
    fi
    runs=$((runs + 1))
    if [ "$verdict" = "$want" ]; then
        echo "eco_frozen: $run ${case:-generated}: $verdict as expected"
    else
        echo "eco_frozen: $run ${case:-generated}: $verdict, expected $want"
        wrong=$((wrong + 1))
    fi
done < <(grep '^bench: test=' "$log")

# Judge the runs, and refuse a log without them
listed=$(grep -c '^ *"+test=' scripts/run_bench.sh)
if [ "$runs" -eq 0 ] || [ "$runs" -ne "$listed" ]; then
    echo "eco_frozen: FAIL, $runs runs reported of $listed listed, see $log"
    exit 1
fi
if [ "$wrong" -ne 0 ]; then
    echo "eco_frozen: FAIL, $wrong of $runs runs gave the wrong verdict, see $log"
    exit 1
fi
echo "eco_frozen: PASS, the frozen RTL fails every run of a changed case and passes the rest"
