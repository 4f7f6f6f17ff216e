#!/bin/bash
# Reset stage check on planted faults

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/checks/reset_stages_demo}")
netlist=$(realpath -m "${2:-$root/build/top/synth/slc_top.v}")
cd "$root"
failed=0

# Each fault must fail the check with its own message
# sync_clear clears the scheduler's stage on an edge, depth_two puts a second
# register behind the output merge's stage, and test_pin holds the pin input
# of the configuration's stage high, which no run of the testbench notices
# because the configuration still holds its reset values in test mode.
faults=(
    "sync_clear:regions not all 0 1 ps after the synchronized reset asserted"
    "depth_two:regions not all 1 on the first edge after the synchronized reset released"
    "test_pin:regions not all 0 in test mode"
)
for entry in "${faults[@]}"; do
    fault=${entry%%:*}
    message=${entry#*:}
    tree="$build/$fault"
    echo "reset_stages_demo: $fault"

    # Copy the RTL and plant the fault
    rm -rf "$tree"
    mkdir -p "$tree"
    cp -r rtl "$tree/rtl"
    if ! patch -d "$tree" -p1 --no-backup-if-mismatch -s < "tests/reset_stages/$fault.patch"; then
        echo "reset_stages_demo: FAIL, tests/reset_stages/$fault.patch does not apply"
        failed=1
        continue
    fi

    # Run the check, which must fail on the bench's own verdict
    tools/reset_stages.sh "$tree" "$tree/run" > "$tree/check.log" 2>&1
    status=$?
    log="$tree/run/reset_stages.log"
    if [ $status -eq 0 ]; then
        echo "reset_stages_demo: FAIL, the check passed with $fault"
        failed=1
    elif ! grep -q '^RESET STAGES FAIL' "$log" || ! grep -qF "$message" "$log"; then
        echo "reset_stages_demo: FAIL, the check stopped on $fault without the expected error, see $tree/check.log"
        failed=1
    else
        grep -m 2 -F "$message" "$log" | sed 's/^/    /'
        echo "reset_stages_demo: $fault fails the check as it must"
    fi
done
# Merge two stages in a copy of the synthesized netlist
# The second bank's stage register goes, and its loads move to the first's,
# as a synthesis that joins equal registers would leave them.
echo "reset_stages_demo: merged_stage"
merged="$build/merged_stage/slc_top.v"
mkdir -p "$(dirname "$merged")"
if ! python3 - "$netlist" "$merged" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
cell = re.compile(r"\n\s*sg13g2_\w+\s+\\u_spine1\.u_reset\.released\S*\s*\(.*?\);", re.S)
merged, count = cell.subn("", text)
if count != 1:
    sys.exit(f"found {count} stage registers of u_spine1 in {sys.argv[1]}")
merged = merged.replace("\\u_spine1.u_reset.released ", "\\u_spine0.u_reset.released ")
open(sys.argv[2], "w").write(merged)
PYTHON
then
    echo "reset_stages_demo: FAIL, the merged netlist could not be written from $netlist"
    failed=1
elif scripts/reset_netlist.py "$merged" > "$build/merged_stage/check.log" 2>&1; then
    echo "reset_stages_demo: FAIL, the netlist check passed with merged stages"
    failed=1
elif ! grep -q "FAIL, 1 stage registers are missing: u_spine1.u_reset.released" "$build/merged_stage/check.log"; then
    echo "reset_stages_demo: FAIL, the netlist check stopped without the expected error, see $build/merged_stage/check.log"
    failed=1
else
    grep 'FAIL' "$build/merged_stage/check.log" | sed 's/^/    /'
    echo "reset_stages_demo: merged_stage fails the netlist check as it must"
fi
[ $failed -eq 0 ]
