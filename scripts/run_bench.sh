#!/bin/bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=8.695
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=(
    "+test=workload"
    "+test=leak90"
    "+test=echo_range"
    "+test=first_block"
    "+test=config"
    "+test=lookalike"
    "+test=gap_middle"
    "+test=out_hold +seed=3"
    "+test=slow_input"
    "+test=stop_input"
    "+test=reset_core"
    "+test=reset_link"
    "+test=reset_both +seed=7"
)

# Keep only the runs that BENCH_RUNS names, for example "config gap_middle"
if [ -n "${BENCH_RUNS:-}" ]; then
    chosen=()
    for run in "${runs[@]}"; do
        name=${run%% *}
        if printf '%s\n' $BENCH_RUNS | grep -qxF "${name#+test=}"; then
            chosen+=("$run")
        fi
    done
    if [ "${#chosen[@]}" -eq 0 ]; then
        echo "bench: no run is named $BENCH_RUNS"
        exit 1
    fi
    runs=("${chosen[@]}")
fi

# Add the sources that BENCH_SOURCES names, for example a probe bound into the design
# shellcheck disable=SC2206
extra_sources=(${BENCH_SOURCES:-})

# Build the bench with Verilator
# Split output follows the sign-off build, which has shown code generation
# faults that a plain build does not. The sign-off build uses -O1. This one
# uses -O2, which runs faster here.
mkdir -p "$build/logs"
echo "bench: building in $build"
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 \
        +define+FUNCTIONAL -Irtl \
        --top-module slc_tb -Mdir "$build/obj" -o slc_tb \
        rtl/common/*.v rtl/part/*.v rtl/top/*.v \
        "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        tb/sg13g2_slgcp_1.v tb/slc_tb.sv tb/slc_part_checks.sv "${extra_sources[@]}" > "$build/build.log" 2>&1 \
   || ! make -s -C "$build/obj" -f Vslc_tb.mk -j 4 OPT_FAST=-O2 OPT_GLOBAL=-O2 >> "$build/build.log" 2>&1; then
    grep -m 20 -e '%Error' -e 'error:' "$build/build.log"
    echo "bench: build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# Run each entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/slc_tb" $run +verilator+quiet "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
    figures=$(grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')
    if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] \
            && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf 'bench: %-24s %s  %6.2f s  %7s cycles  %s\n' "$name" "$verdict" "$seconds" "${cycles:-?}" "$figures"
    if [ "$verdict" = FAIL ]; then
        grep -m 3 -e '^error' -e '%Error' "$log" | sed 's/^/    /'
    fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: all runs took %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
