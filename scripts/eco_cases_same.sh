#!/bin/bash
# Cases of the patched copy against the checkout's
set -u

tree=${1:-build/eco/tree}
changed=${2:-config}
wrong=0

# Gather the case folders of both sides
mapfile -t cases < <( { find tests/cases "$tree/tests/cases" -mindepth 1 -maxdepth 1 -type d -printf '%f\n'; } | sort -u)
if [ "${#cases[@]}" -eq 0 ]; then
    echo "eco_cases_same: FAIL, no case folders found"
    exit 1
fi

# Compare each folder byte for byte, and expect a difference in the changed case only
for case in "${cases[@]}"; do
    if [ ! -d "tests/cases/$case" ] || [ ! -d "$tree/tests/cases/$case" ]; then
        echo "eco_cases_same: $case is in only one of tests/cases and $tree/tests/cases"
        wrong=$((wrong + 1))
        continue
    fi
    differing=$(diff -rq "tests/cases/$case" "$tree/tests/cases/$case" \
        | sed -n -e 's|^Files tests/cases/[^/]*/\([^ ]*\) and .*|\1|p' \
            -e 's|^Only in tests/cases/[^:]*: \(.*\)|\1 (checkout only)|p' -e 's|^Only in .*: \(.*\)|\1 (copy only)|p' \
        | paste -sd ',' | sed 's/,/, /g')
    if [ "$case" = "$changed" ]; then
        if [ -n "$differing" ]; then
            echo "eco_cases_same: $case differs as expected: $differing"
        else
            echo "eco_cases_same: $case is the same, but the patched model must change it"
            wrong=$((wrong + 1))
        fi
    elif [ -n "$differing" ]; then
        echo "eco_cases_same: $case differs: $differing"
        wrong=$((wrong + 1))
    else
        echo "eco_cases_same: $case is the same"
    fi
done

# Note the generated guide, which is not judged
if cmp -s tests/cases/README.rst "$tree/tests/cases/README.rst"; then
    echo "eco_cases_same: note: tests/cases/README.rst is the same"
else
    echo "eco_cases_same: note: tests/cases/README.rst differs, which this check does not judge"
fi

if [ "$wrong" -ne 0 ]; then
    echo "eco_cases_same: FAIL, $wrong of ${#cases[@]} cases are not as expected"
    exit 1
fi
echo "eco_cases_same: PASS, ${#cases[@]} cases: $changed differs and the others are the checkout's byte for byte"
