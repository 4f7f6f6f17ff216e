#!/bin/bash
# Power table on planted faults
set -u
run=${1:?usage: power_units_demo.sh SIGNOFF_RUN OUT}
out=${2:?usage: power_units_demo.sh SIGNOFF_RUN OUT}
rm -rf "$out"
failures=0

# Link a copy of the run whose power folder can be changed
copy() {
    local folder=$out/$1
    mkdir -p "$folder/power"
    ln -s "$(realpath "$run/layout")" "$folder/layout"
    ln -s "$(realpath "$run/activity")" "$folder/activity"
    cp "$run/report.json" "$folder/report.json"
    cp "$run/power/power.tcl" "$run/power/instances.tsv" "$folder/power/"
}

# Run the table on one fault, which must fail with the message given
expect() {
    local name=$1 message=$2
    echo "power_units_demo: $name"
    if python3 scripts/power_units.py "$out/$name" --out "$out/tables" > "$out/$name.log" 2>&1; then
        echo "power_units_demo: $name passed, expected a failure"
        failures=$((failures + 1))
    elif ! grep -q "$message" "$out/$name.log"; then
        echo "power_units_demo: $name failed without '$message':"
        tail -2 "$out/$name.log"
        failures=$((failures + 1))
    fi
}

# Drop the power row of one register
copy dropped_row
row=$(grep -m1 -n '\$_DFF' "$out/dropped_row/power/instances.tsv" | cut -d: -f1)
sed -i "${row}d" "$out/dropped_row/power/instances.tsv"
expect dropped_row "cells have no power row"

# Raise the report's total by one percent
copy raised_total
python3 - "$out/raised_total/report.json" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 1.01
json.dump(report, open(sys.argv[1], "w"))
PYTHON
expect raised_total "the report says"

# Cut the activity table short of its loop
copy cut_activity
rm "$out/cut_activity/activity"
mkdir -p "$out/cut_activity/activity"
head -100 "$run/activity/activity.tcl" > "$out/cut_activity/activity/activity.tcl"
echo 'set "::so::activity(garbled' >> "$out/cut_activity/activity/activity.tcl"
expect cut_activity "unparsed line"

# Check that the clean run passes
echo "power_units_demo: clean run"
if ! python3 scripts/power_units.py "$run" --out "$out/tables" > "$out/clean.log" 2>&1; then
    tail -2 "$out/clean.log"
    failures=$((failures + 1))
fi

echo "power_units_demo: $failures failures"
[ "$failures" -eq 0 ]
