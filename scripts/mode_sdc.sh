#!/usr/bin/env bash
# Hand-off mode constraints
set -euo pipefail

if [ $# -ne 3 ] || [[ $1 != write && $1 != check ]]; then
    echo "usage: scripts/mode_sdc.sh write|check CONSTRAINTS_FOLDER LOG_FOLDER"
    exit 2
fi
action=$1
folder=$2
logs=$3
part=${PART_BUILD:-build/part}
top=${TOP_BUILD:-build/top}
threads=${SLC_THREADS:-4}
modes="func shift"
if [ -z "${SLC_PNR:-}" ]; then
    echo "mode_sdc: FAIL, SLC_PNR does not give the layout tool"
    exit 1
fi
mkdir -p "$folder" "$logs"

# Time one mode of a level in a session of its own
run() {
    local level=$1 mode=$2 log=$3
    shift 3
    local build=$part
    [ "$level" = slc_top ] && build=$top
    if ! env SDC_LEVEL="$level" SDC_MODE="$mode" \
        SDC_LAYOUT="$build/orfs/results/ihp-sg13g2/$level/base/6_final.odb" SDC_FINAL="$build/final" \
        SDC_PART_VIEWS="$part/views" "$@" \
        "$SLC_PNR" -no_init -no_splash -threads "$threads" -exit scripts/mode_sdc.tcl > "$log" 2>&1; then
        grep "^mode_sdc:\|rror" "$log" | tail -5
        echo "mode_sdc: FAIL, $level $mode, see $log"
        exit 1
    fi
    grep -q "^mode_sdc: FAIL" "$log" && { grep "^mode_sdc: FAIL" "$log"; exit 1; }
    return 0
}

# Write each mode with its port budgets resolved
if [ "$action" = write ]; then
    for level in slc_part slc_top; do
        for mode in $modes; do
            echo "mode_sdc: writing $level $mode"
            run $level $mode "$logs/sdc_write_${level}_$mode.log" SDC_READ=project \
                SDC_WRITE="$folder/${level}_$mode.sdc"
            [ -s "$folder/${level}_$mode.sdc" ] || { echo "mode_sdc: FAIL, no $folder/${level}_$mode.sdc"; exit 1; }
            grep -h "port delays from\|^mode_sdc: wrote" "$logs/sdc_write_${level}_$mode.log"
        done
    done
    exit 0
fi

# Compare each written mode with the project's constraints
failed=""
for level in slc_part slc_top; do
    for mode in $modes; do
        sdc=$folder/${level}_$mode.sdc
        [ -s "$sdc" ] || { echo "mode_sdc: FAIL, $sdc is missing or empty"; exit 1; }
        if grep -n -E '^\s*source\b|^[^#]*/opt/signoff' "$sdc"; then
            echo "mode_sdc: FAIL, $sdc sources another file"
            exit 1
        fi
        project=$logs/sdc_figures_${level}_${mode}_project.txt
        written=$logs/sdc_figures_${level}_${mode}_written.txt
        run $level $mode "$logs/sdc_project_${level}_$mode.log" SDC_READ=project SDC_FIGURES="$project"
        run $level $mode "$logs/sdc_written_${level}_$mode.log" SDC_READ="$sdc" SDC_FIGURES="$written"
        grep -h "^mode_sdc: $level $mode [a-z]* setup" "$logs/sdc_written_${level}_$mode.log"
        for figures in "$project" "$written"; do
            for key in slow typ fast unconstrained port; do
                grep -q "^$key " "$figures" || { echo "mode_sdc: FAIL, $figures lacks $key"; exit 1; }
            done
        done
        if cmp -s "$project" "$written"; then
            ports=$(grep -c "^port " "$written")
            echo "mode_sdc: PASS $level $mode, the written constraints give the project's worst slack and" \
                "checks at slow, typ and fast, its $(grep "^unconstrained" "$written" | cut -d' ' -f2)" \
                "unconstrained endpoints and its slack at all $ports ports"
        else
            echo "mode_sdc: $level $mode differs, project < > written:"
            diff "$project" "$written" | grep "^[<>]" | head -10 || true
            failed="$failed $level/$mode"
        fi
    done
done
if [ -n "$failed" ]; then
    echo "mode_sdc: FAIL, the written constraints time differently in$failed"
    exit 1
fi
echo "mode_sdc: PASS, every written mode times as the project's constraints"
