#!/bin/bash
# Four-state run of slc_top

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
    echo "usage: tools/xcheck.sh rtl [BUILD]"
    echo "       tools/xcheck.sh netlist TOP_NETLIST PART_NETLIST [BUILD]"
    exit 2
}

fail() {
    echo "xcheck: FAIL, $*"
    exit 1
}

# Read the arguments
level=${1:-}
case "$level" in
    rtl)
        build=$(realpath -m "${2:-$root/build/checks/xcheck_rtl}")
        ;;
    netlist)
        [ $# -ge 3 ] || usage
        top_netlist=$(realpath -m "$2")
        part_netlist=$(realpath -m "$3")
        build=$(realpath -m "${4:-$root/build/checks/xcheck_netlist}")
        for file in "$top_netlist" "$part_netlist"; do
            [ -s "$file" ] || fail "$file is missing or empty"
        done
        ;;
    *)
        usage
        ;;
esac
cd "$root"
mkdir -p "$build"
start=$(date +%s)

# List the sources
# The kit's cell and SRAM models run with their timing checks off, and every
# register starts unknown.
cell_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files="$build/files.f"
{
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "-Irtl"
    echo "-v $cell_models/sg13g2_stdcell.v"
    echo "-v $cell_models/sg13g2_udp.v"
    echo "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if [ "$level" = rtl ]; then
        ls rtl/common/*.v rtl/part/*.v rtl/top/*.v
    else
        echo "$part_netlist"
        echo "$top_netlist"
    fi
    echo "tb/xcheck_tb.sv"
} > "$files"
echo "xcheck: $level, sources in $files"

# Run from unknown state
seed=${XCHECK_SEED:-1}
cycles=${XCHECK_CYCLES:-6500}
log="$build/xcheck.log"
poppy sim -f "$files" --top xcheck_tb --seed "$seed" --threads 4 "+cycles=$cycles" > "$log" 2>&1 &
simulator=$!

# Report progress while it runs
shown=0
while kill -0 "$simulator" 2>/dev/null; do
    sleep 2
    lines=$(grep -c '^xcheck: ' "$log")
    if [ "$lines" -gt "$shown" ]; then
        grep '^xcheck: ' "$log" | tail -n +$((shown + 1))
        shown=$lines
    fi
done
wait "$simulator"
status=$?
grep '^xcheck: ' "$log" | tail -n +$((shown + 1))
grep -m 20 -i -e 'error' "$log" | grep -v '^xcheck: '
grep '^XCHECK ' "$log"
echo "xcheck: $level took $(( $(date +%s) - start )) s"

# Pass only on a clean exit and the pass line
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS$' "$log" || grep -q '^XCHECK FAIL' "$log"; then
    fail "see $log"
fi
