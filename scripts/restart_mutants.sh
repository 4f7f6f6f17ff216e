#!/bin/bash
# Restart mutants of the RTL against the cases
set -u
cd "$(dirname "$0")/.."

work=build/mutants
mutant=$work/tree

# Mutant name, file, line of the RTL, its replacement, and the runs that must fail
mutants=(
    "never|rtl/part/slc_cross_cov.v|assign restarting    = restart[fold_tag[4:2]];|assign restarting    = 1'b0;|config workload"
    "one_bit|rtl/part/slc_cross_cov.v|assign restarting    = restart[fold_tag[4:2]];|assign restarting    = pending[fold_tag[4:2]];|config workload"
    "flagged|rtl/part/slc_detector.v|pending[beam] <= enable[beam] & ~gap_seen & ~above;|pending[beam] <= enable[beam] & ~gap_seen;|config"
    "incomplete|rtl/part/slc_detector.v|pending[beam] <= enable[beam] & ~gap_seen & ~above;|pending[beam] <= enable[beam] & ~above;|gap_middle"
    "disabled|rtl/part/slc_detector.v|pending[beam] <= enable[beam] & ~gap_seen & ~above;|pending[beam] <= ~gap_seen & ~above;|config"
)

wrong=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name file line replacement must_fail <<< "$entry"

    # Copy what the bench reads, as it stands in the working tree, and plant the mutant
    mkdir -p "$mutant"
    rsync -a --delete rtl tb tests scripts "$mutant/"
    ln -sfn "$(realpath build)" "$mutant/build"
    if [ "$(grep -cF "$line" "$mutant/$file")" -ne 1 ]; then
        echo "restart_mutants: $name: the line to replace is not in $file once"
        wrong=$((wrong + 1))
        continue
    fi
    python3 - "$mutant/$file" "$line" "$replacement" <<'PY'
import sys
path, line, replacement = sys.argv[1:]
with open(path) as handle:
    text = handle.read()
with open(path, "w") as handle:
    handle.write(text.replace(line, replacement))
PY

    # Run the runs that must fail
    echo "restart_mutants: $name in $file, runs $must_fail must fail"
    log=$work/mutant_$name.log
    BENCH_BUILD=$work/bench BENCH_RUNS="$must_fail" "$mutant/scripts/run_bench.sh" > "$log" 2>&1
    for run in $must_fail; do
        verdict=$(awk -v run="test=$run" '$1 == "bench:" && $2 == run { print $3 }' "$log")
        if [ "$verdict" = FAIL ]; then
            first=$(grep -m 1 '^error' "$work/bench/logs/test=$run.log" | cut -c 1-100)
            echo "restart_mutants: $name: $run FAIL as expected ($first)"
        else
            echo "restart_mutants: $name: $run ${verdict:-did not run}, expected FAIL, see $log"
            wrong=$((wrong + 1))
        fi
    done
done

if [ "$wrong" -ne 0 ]; then
    echo "restart_mutants: FAIL, $wrong mutant runs were not caught"
    exit 1
fi
echo "restart_mutants: PASS, the bench caught every restart mutant"
