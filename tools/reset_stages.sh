#!/bin/bash
# Reset release stages of slc_top

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "reset_stages: FAIL, $*"
    exit 1
}

# Read the arguments
# TREE holds the RTL under test, the project or a copy with a planted fault.
tree=$(realpath -m "${1:-$root}")
build=$(realpath -m "${2:-$root/build/checks/reset_stages}")
bench="$root/tests/reset_stages/reset_stages_tb.sv"
for file in "$tree/rtl/top/slc_top.v" "$bench"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$build"
start=$(date +%s)

# List the sources
# The kit's cell and SRAM models run with their timing checks off.
cell_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files="$build/files.f"
{
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "-I$tree/rtl"
    echo "-v $cell_models/sg13g2_stdcell.v"
    echo "-v $cell_models/sg13g2_udp.v"
    echo "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    ls "$tree"/rtl/common/*.v "$tree"/rtl/part/*.v "$tree"/rtl/top/*.v
    echo "$bench"
} > "$files"
echo "reset_stages: RTL of $tree, sources in $files"

# Run the bench
seed=${RESET_STAGES_SEED:-1}
pulses=${RESET_STAGES_PULSES:-200}
log="$build/reset_stages.log"
poppy sim -f "$files" --top reset_stages_tb --seed "$seed" --threads 4 "+seed=$seed" "+pulses=$pulses" \
    > "$log" 2>&1
status=$?
grep '^reset_stages: ' "$log"
grep -m 20 -i -e '^error' -e 'fatal' "$log"
grep '^RESET STAGES ' "$log"
echo "reset_stages: took $(( $(date +%s) - start )) s"

# Pass only on a clean exit and the pass line
if [ $status -ne 0 ] || ! grep -q '^RESET STAGES PASS' "$log" || grep -q '^RESET STAGES FAIL' "$log"; then
    fail "see $log"
fi
