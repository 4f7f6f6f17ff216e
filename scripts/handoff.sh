#!/usr/bin/env bash
# Hand-off folder
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: scripts/handoff.sh HANDOFF_FOLDER CHECK_LOG_FOLDER"
    exit 2
fi
handoff=$1
checks=$2
part=${PART_BUILD:-build/part}
top=${TOP_BUILD:-build/top}
viewer=${SLC_VIEWER:-openroad}
threads=${SLC_THREADS:-4}
corners="slow typ fast"
modes="func shift"
grade=${GRADE:-130}
case $grade in
    115) suffix= ;;
    130) suffix=_130 ;;
    *) echo "handoff: FAIL, GRADE is '$grade', not 115 or 130"; exit 1 ;;
esac
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"
mkdir -p "$handoff" "$checks"

fail() {
    echo "handoff: FAIL, $*"
    exit 1
}

# Copy a file that exists and holds something
copy() {
    [ -s "$1" ] || fail "$1 is missing or empty"
    mkdir -p "$(dirname "$2")"
    cp "$1" "$2"
}

# Partition views
echo "handoff: copying the views into $handoff"
copy "$part/final/slc_part.gds" "$handoff/slc_part/slc_part.gds"
copy "$part/views/slc_part.lef" "$handoff/slc_part/slc_part.lef"
copy "$part/views/slc_part.v" "$handoff/slc_part/slc_part.v"
for corner in $corners; do
    copy "$part/views/slc_part_$corner.lib" "$handoff/slc_part/slc_part_$corner.lib"
    copy "$part/final/slc_part_$corner.spef" "$handoff/slc_part/slc_part_$corner.spef"
done

# Top views
copy "$top/final/slc_top.gds" "$handoff/slc_top/slc_top.gds"
copy "$top/views/slc_top.lef" "$handoff/slc_top/slc_top.lef"
copy "$top/views/slc_top.v" "$handoff/slc_top/slc_top.v"
for corner in $corners; do
    copy "$top/views/slc_top_$corner.lib" "$handoff/slc_top/slc_top_$corner.lib"
    copy "$top/final/slc_top_$corner.spef" "$handoff/slc_top/slc_top_$corner.spef"
done

# Mode constraints with the port budgets resolved
# The project's constraints take their port budgets from the sign-off
# command's helper, which the integrator lacks. Each mode is written as the
# helper resolves it on the final layout, then timed against the project's.
echo "handoff: mode constraints at $grade MHz"
GRADE=$grade scripts/mode_sdc.sh write "$handoff/constraints" "$checks" || fail "the mode constraints were not written"
GRADE=$grade scripts/mode_sdc.sh check "$handoff/constraints" "$checks" \
    || fail "the written mode constraints do not time as the project's"

# Grade script, and the trunk report with its rule
copy constraints/grade.tcl "$handoff/constraints/grade.tcl"
copy scripts/trunk_report.tcl "$handoff/scripts/trunk_report.tcl"
copy scripts/trunk_rule.tcl "$handoff/scripts/trunk_rule.tcl"

# Reports of this run
# A report may end in FAIL, which the manifest records. Only a report that
# stopped before its verdict fails the hand-off.
echo "handoff: trunk and clock-path slew reports"
verdicts=()
for level in slc_part slc_top; do
    logs=$part/logs
    [ "$level" = slc_top ] && logs=$top/logs
    reports=$handoff/$level/reports
    copy "$logs/trunk_report.log" "$reports/trunk_report.log"
    grep -q "^trunk_report: [0-9]* trunk nets" "$reports/trunk_report.log" \
        || fail "the trunk report of $level stopped early"
    verdict=$(grep -E "^trunk_report: (PASS|FAIL)" "$reports/trunk_report.log" | tail -1)
    [ -n "$verdict" ] || fail "the trunk report of $level has no verdict"
    verdicts+=("$level $verdict")
    for mode in $modes; do
        for corner in $corners; do
            log=clock_slew_${mode}_$corner.log
            copy "$logs/$log" "$reports/$log"
            grep -q "^clock_slew: [0-9]* tree pins" "$reports/$log" \
                || fail "the clock-path slew report of $level in $mode at $corner stopped early"
            verdict=$(grep -E "^clock_slew: (PASS|FAIL)" "$reports/$log" | tail -1)
            [ -n "$verdict" ] || fail "the clock-path slew report of $level in $mode at $corner has no verdict"
            verdicts+=("$level $verdict")
        done
    done
done
printf 'handoff: %s\n' "${verdicts[@]}"

# Read every view back in sessions of their own
echo "handoff: reading the views back"
read_back() {
    local log=$checks/$1.log
    shift
    env "$@" "$viewer" -no_init -no_splash -threads "$threads" -exit scripts/read_views.tcl > "$log" 2>&1 \
        || { grep "^read_views:\|rror" "$log" | tail -5; fail "read-back $(basename "$log" .log)"; }
    grep -q "^read_views: PASS" "$log" || fail "read-back $(basename "$log" .log) gave no verdict"

    # Every name of the parasitics must be found in the netlist
    if grep -q "WARNING STA-16" "$log"; then
        grep -m3 "WARNING STA-16" "$log"
        fail "read-back $(basename "$log" .log) found names of the parasitics that the netlist lacks"
    fi
    grep "^read_views:" "$log" | grep -v PASS || true
}
for level in slc_part slc_top; do
    read_back "views_$level" READ_LEVEL=$level READ_FOLDER="$handoff" READ_CHECK=views
    for corner in $corners; do
        for mode in $modes; do
            read_back "timing_${level}_${mode}_$corner" READ_LEVEL=$level READ_FOLDER="$handoff" \
                READ_CHECK=timing READ_CORNER=$corner READ_MODE=$mode READ_SDC=$level${suffix}_$mode.sdc
        done
    done
done

# GDS with the expected top cells
klayout -b -r scripts/check_gds.py -rd gds="$handoff/slc_part/slc_part.gds" -rd top=slc_part \
    -rd cells="$macros" > "$checks/gds_slc_part.log" 2>&1 || { cat "$checks/gds_slc_part.log"; fail "GDS of slc_part"; }
klayout -b -r scripts/check_gds.py -rd gds="$handoff/slc_top/slc_top.gds" -rd top=slc_top \
    -rd cells="slc_part $macros" > "$checks/gds_slc_top.log" 2>&1 || { cat "$checks/gds_slc_top.log"; fail "GDS of slc_top"; }
grep -h "^check_gds:" "$checks"/gds_*.log

# Manifest
echo "handoff: manifest"
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    commit="$commit, with changes not committed"
fi
{
    echo "Strawberry-SLC hand-off"
    echo "commit: $commit"
    echo "levels: $part and $top"
    echo "grade: core_clk at $grade MHz, constraints/slc_part${suffix}_MODE.sdc and slc_top${suffix}_MODE.sdc"
    echo "written: $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo "constraints: port budgets resolved on this layout, every mode timed as by the project's constraints"
    printf 'report: %s\n' "${verdicts[@]}"
    echo
    printf '%-64s  %12s  %s\n' sha256 bytes file
    (cd "$handoff" && find . -type f ! -name manifest.txt | sort | while read -r file; do
        printf '%-64s  %12d  %s\n' "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "${file#./}"
    done)
} > "$handoff/manifest.txt"
files=$(find "$handoff" -type f ! -name manifest.txt | wc -l)
echo "handoff: $files files listed in $handoff/manifest.txt, commit $commit"
echo "handoff: PASS"
