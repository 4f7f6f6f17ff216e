#!/bin/bash
# Check that grade_check.py fails on planted differences
set -u
cd "$(dirname "$0")/.."

scratch=$(mktemp -d "${TMPDIR:-/tmp}/grade_check_demo.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# Copy the files that the check reads
fresh() {
    rm -rf "$scratch/tree"
    mkdir -p "$scratch/tree/designs" "$scratch/tree/signoff"
    cp designs/*.json "$scratch/tree/designs/"
    cp signoff/*.toml "$scratch/tree/signoff/"
}

# Run the check on one planted difference and compare its verdict
failed=0
expect() {
    local want=$1 label=$2
    echo "grade_check_demo: $label"
    if python3 scripts/grade_check.py --root "$scratch/tree" | sed 's/^/    /'; [ "${PIPESTATUS[0]}" -eq 0 ]; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ]; then
        echo "grade_check_demo: $label: $got as expected"
    else
        echo "grade_check_demo: $label: $got, expected $want"
        failed=$((failed + 1))
    fi
}

fresh
expect pass "unaltered copy"

fresh
sed -i 's/ "+test=reset_core",//' "$scratch/tree/designs/slc_top_130.json"
expect fail "run reset_core dropped from designs/slc_top_130.json"

fresh
sed -i 's/"target_ns": 7.692/"target_ns": 7.69/' "$scratch/tree/designs/slc_part_130.json"
expect fail "core_clk target of 7.69 ns in designs/slc_part_130.json"

fresh
sed -i 's/"seconds": 40/"seconds": 60/' "$scratch/tree/designs/slc_part_130.json"
expect fail "bench time raised in designs/slc_part_130.json"

fresh
sed -i '0,/5208.96, 62.68/s/5208.96, 62.68/5208.96, 64.68/' "$scratch/tree/signoff/slc_top_130.toml"
expect fail "a feed point moved in signoff/slc_top_130.toml"

fresh
sed -i 's|build/signoff/slc_part_130/report.json|build/signoff/slc_part/report.json|' "$scratch/tree/signoff/slc_top_130.toml"
expect fail "signoff/slc_top_130.toml reading the 115 MHz partition run"

if [ "$failed" -ne 0 ]; then
    echo "grade_check_demo: FAIL, $failed plants gave the wrong verdict"
    exit 1
fi
echo "grade_check_demo: PASS, the check failed on every planted difference"
