#!/bin/bash
# Breakdown table scripts on planted faults

set -u
tables=$1
demo=$2
mkdir -p "$demo"
rm -f "$demo"/{hold,trees,ties,rebuffers}.rst
failed=0

# Run a script that must fail with a given message
expect_fail() {
    local label=$1 pattern=$2
    shift 2
    local log=$demo/$label.log
    if "$@" > "$log" 2>&1; then
        echo "tables demo: $label passed, but must fail"
        failed=1
    elif ! grep -q -- "$pattern" "$log"; then
        echo "tables demo: $label failed without '$pattern':"
        tail -3 "$log"
        failed=1
    else
        echo "tables demo: $label failed as it must: $(grep -m1 -- "$pattern" "$log")"
    fi
}

# Make a cell count one off for a kind
for design in slc_part slc_top; do
    for kind in hold fanout tie remap; do
        sed -E "s/^(cell_kinds: 6_final .*\b$kind=)([0-9]+)/echo \"\1\$((\2+1))\"/e" \
            "$tables/${design}_kinds.log" > "$demo/${design}_kinds_$kind.log"
        if cmp -s "$tables/${design}_kinds.log" "$demo/${design}_kinds_$kind.log"; then
            echo "tables demo: could not plant a $kind count in $design"
            exit 1
        fi
    done
done

# Plant an unreadable line in a copy of the dump
for design in slc_part slc_top; do
    sed '0,/^pin\t/s//pin\tbroken\t/' "$tables/$design.tsv" > "$demo/${design}_broken.tsv"
done

common=(--build "$tables" --commit demo --command demo)
part="slc_part=$tables/slc_part.tsv"
top="slc_top=$tables/slc_top.tsv"

# Sums that disagree with the cell count
expect_fail hold_sum "hold rows add up to [0-9]*, the cell count gives" \
    python3 scripts/hold_breakdown.py --part "$part,$demo/slc_part_kinds_hold.log" \
    --top "$top,$tables/slc_top_kinds.log" "${common[@]}" --out "$demo/hold.rst"
expect_fail tree_sum "fanout+port rows add up to [0-9]*, the cell count gives" \
    python3 scripts/tree_breakdown.py --level "$part,$tables/slc_part_kinds.log" \
    --level "$top,$demo/slc_top_kinds_fanout.log" "${common[@]}" --out "$demo/trees.rst"
expect_fail tie_sum "tie rows add up to [0-9]*, the cell count gives" \
    python3 scripts/tie_breakdown.py --level "$part,$demo/slc_part_kinds_tie.log" "${common[@]}" \
    --out "$demo/ties.rst"
expect_fail rebuffer_sum "remap rows add up to [0-9]*, the cell count gives" \
    python3 scripts/rebuffer_breakdown.py --level "$top,$demo/slc_top_kinds_remap.log" "${common[@]}" \
    --out "$demo/rebuffers.rst"

# Lines that cannot be read
expect_fail hold_line "cannot read line" \
    python3 scripts/hold_breakdown.py --part "slc_part=$demo/slc_part_broken.tsv,$tables/slc_part_kinds.log" \
    --top "$top,$tables/slc_top_kinds.log" "${common[@]}" --out "$demo/hold.rst"
expect_fail tree_line "cannot read line" \
    python3 scripts/tree_breakdown.py --level "slc_top=$demo/slc_top_broken.tsv,$tables/slc_top_kinds.log" \
    "${common[@]}" --out "$demo/trees.rst"
expect_fail tie_line "cannot read line" \
    python3 scripts/tie_breakdown.py --level "slc_part=$demo/slc_part_broken.tsv,$tables/slc_part_kinds.log" \
    "${common[@]}" --out "$demo/ties.rst"
expect_fail rebuffer_line "cannot read line" \
    python3 scripts/rebuffer_breakdown.py --level "slc_top=$demo/slc_top_broken.tsv,$tables/slc_top_kinds.log" \
    "${common[@]}" --out "$demo/rebuffers.rst"

# A flat arrival line that cannot be read
sed 's/^u_part1\t/u_part1\tbroken\t/' "$tables/flat_arrivals.tsv" > "$demo/flat_broken.tsv"
expect_fail hold_flat_line "cannot read line" \
    python3 scripts/hold_breakdown.py --part "$part,$tables/slc_part_kinds.log" \
    --top "$top,$tables/slc_top_kinds.log" --flat "$demo/flat_broken.tsv" "${common[@]}" --out "$demo/hold.rst"

# No table may be left by a failing run
for table in hold trees ties rebuffers; do
    if [ -e "$demo/$table.rst" ]; then
        echo "tables demo: a failing run left $demo/$table.rst"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "tables demo: FAIL"
    exit 1
fi
echo "tables demo: every script failed on every planted fault"
