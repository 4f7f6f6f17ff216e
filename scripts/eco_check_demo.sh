#!/bin/bash
# Check that eco_check.sh fails on an altered copy
set -u
cd "$(dirname "$0")/.."

tree=${1:-build/eco/tree}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/eco_check_demo.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
if [ ! -d "$tree" ]; then
    echo "eco_check_demo: FAIL, $tree does not exist, run make eco-tree"
    exit 1
fi

# Take a fresh scratch copy of the patched copy
fresh() {
    rm -rf "$scratch/tree"
    rsync -a --exclude=/build "$tree/" "$scratch/tree/"
}

# Run the check on the scratch copy and compare its verdict with the expected one
wrong=0
expect() {
    local want=$1 label=$2 got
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
        wrong=$((wrong + 1))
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

fresh
sed -i '0,/localparam \[80:0\] RESET_FIELDS/s/4.d4, 32.d0}/4'"'"'d5, 32'"'"'d0}/' "$scratch/tree/rtl/top/slc_config.v"
expect fail "the reset mu changed in rtl/top/slc_config.v, which no patch names"

fresh
cp rtl/part/slc_canceller.v "$scratch/tree/rtl/part/slc_canceller.v"
expect fail "rtl/part/slc_canceller.v put back as the checkout has it"

fresh
touch "$scratch/tree/rtl/part/slc_extra.v"
expect fail "rtl/part/slc_extra.v added"

if [ "$wrong" -ne 0 ]; then
    echo "eco_check_demo: FAIL, $wrong plants gave the wrong verdict"
    exit 1
fi
echo "eco_check_demo: PASS, the check passed on the unaltered copy and failed on every planted change"
