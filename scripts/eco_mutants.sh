#!/bin/bash
# Restart mutants of the patched RTL against the patched cases
set -u
cd "$(dirname "$0")/.."

tree=${1:-build/eco/tree}
mutant=build/eco/mutant

# Mutant name, file, line of the patched RTL, its replacement, and the runs that must fail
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

    # Copy the patched project and plant the mutant
    mkdir -p "$mutant"
    rsync -a --delete --exclude=/build "$tree/" "$mutant/"
    ln -sfn "$(realpath build)" "$mutant/build"
    if [ "$(grep -cF "$line" "$mutant/$file")" -ne 1 ]; then
        echo "eco_mutants: $name: the line to replace is not in $file once"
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
    echo "eco_mutants: $name in $file, runs $must_fail must fail"
    log=build/eco/mutant_$name.log
    BENCH_BUILD=build/eco/bench_mutant BENCH_RUNS="$must_fail" "$mutant/scripts/run_bench.sh" > "$log" 2>&1
    for run in $must_fail; do
        verdict=$(awk -v run="test=$run" '$1 == "bench:" && $2 == run { print $3 }' "$log")
        if [ "$verdict" = FAIL ]; then
            first=$(grep -m 1 '^error' "build/eco/bench_mutant/logs/test=$run.log" | cut -c 1-100)
            echo "eco_mutants: $name: $run FAIL as expected ($first)"
        else
            echo "eco_mutants: $name: $run ${verdict:-did not run}, expected FAIL, see $log"
            wrong=$((wrong + 1))
        fi
    done
done

if [ "$wrong" -ne 0 ]; then
    echo "eco_mutants: FAIL, $wrong mutant runs were not caught"
    exit 1
fi
echo "eco_mutants: PASS, the bench caught every restart mutant"
