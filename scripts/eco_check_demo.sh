#!/bin/bash
# Check that eco_check.sh fails on an altered copy
set -u
cd "$(dirname "$0")/.."

tree=${1:-build/eco/tree}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/eco_check_demo.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# Copy the parts of the copy that the check reads
fresh() {
    rm -rf "$scratch/tree"
    mkdir -p "$scratch/tree/signoff"
    cp -r "$tree/tb" "$scratch/tree/tb"
    cp "$tree"/signoff/*.limits.toml "$scratch/tree/signoff/"
}

# Run the check on one planted change and expect it to fail
failed=0
expect() {
    local want=$1 label=$2
    echo "eco_check_demo: $label"
    if scripts/eco_check.sh "$scratch/tree" . | sed 's/^/    /'; [ "${PIPESTATUS[0]}" -eq 0 ]; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$want" ]; then
        echo "eco_check_demo: $label: $got as expected"
    else
        echo "eco_check_demo: $label: $got, expected $want"
        failed=$((failed + 1))
    fi
}

fresh
expect pass "unaltered copy"

fresh
sed -i '0,/^cells = /s/^cells = /cells = 1/' "$scratch/tree/signoff/slc_top.limits.toml"
expect fail "the cell limit raised in signoff/slc_top.limits.toml"

fresh
printf '\n' >> "$scratch/tree/tb/slc_tb.sv"
expect fail "a blank line added to tb/slc_tb.sv"

fresh
rm "$scratch/tree/tb/slc_part_checks.sv"
expect fail "tb/slc_part_checks.sv removed"

fresh
touch "$scratch/tree/tb/extra.sv"
expect fail "tb/extra.sv added"

if [ "$failed" -ne 0 ]; then
    echo "eco_check_demo: FAIL, $failed plants gave the wrong verdict"
    exit 1
fi
echo "eco_check_demo: PASS, the check failed on every planted change"
