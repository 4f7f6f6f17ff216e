#!/usr/bin/env bash
# Partition netlist against the RTL
set -euo pipefail

netlist=$(realpath "$EQ_NETLIST")
stages=$(realpath "$EQ_STAGES")
root=$PWD
top=slc_part
wall=${EQ_WALL:-240}
threads=${EQ_THREADS:-4}

# Enter the real work folder
# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in
# its own working folder, so it runs in the resolved folder with its inputs in
# in/.
mkdir -p "$EQ_WORK"
work=$(realpath "$EQ_WORK")
cd "$work"
rm -rf in out job.yaml
mkdir -p in out

# Slow libraries, as synthesis reads them
platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=(
    "$platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# Write the reference
# The RTL ties scan_out to zero and the netlist drives it from the chains, so
# the port is taken off both sides.
echo "eqcheck_part: reference of $top from $(wc -w <<< "$EQ_SOURCES") files"
ref_args=(--top "$top" --remove-port scan_out --findings in/ref.findings -o in/ref.v)
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for dir in $EQ_INCLUDE; do
    ref_args+=(-I "$root/$dir")
done
sources=()
for file in $EQ_SOURCES; do
    sources+=("$root/$file")
done
gatesyn ref "${ref_args[@]}" "${sources[@]}" > out/ref.log 2>&1 || { tail -20 out/ref.log; exit 1; }
if grep -q "^stop" in/ref.findings; then
    grep "^stop" in/ref.findings
    exit 1
fi
echo "eqcheck_part: reference has $(grep -c '^x ' in/ref.findings || true) unknown values from the RTL"

# Copy the netlist without scan_out
echo "eqcheck_part: netlist $netlist"
python3 - "$netlist" in/net.v <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header, semicolon, body = text.partition(';')
header, count = re.subn(r'\s*\bscan_out\b\s*,?', '', header, count=1)
header = re.sub(r',(\s*\))$', r'\1', header)
body, declared = re.subn(r'^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;', r'\1wire\2 scan_out;',
                         body, count=1, flags=re.M)
if count != 1 or declared != 1:
    sys.exit('eqcheck_part: scan_out not found in the netlist ports')
open(sys.argv[2], 'w').write(header + semicolon + body)
EOF

# Copy the synthesis stages as hints
cp -r "$stages" in/stages

# Write the job
# golden_x is dont_care because the reference holds x where the RTL reads past
# the end of a bus, which synthesis may fill with any value.
lib_list=$(printf "%s, " "${libs[@]}")
lib_list=${lib_list%, }
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [core_clk]"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: [in/stages]"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
} > job.yaml

# Run the proof
echo "eqcheck_part: proving on $threads threads within $wall s"
status=0
/usr/bin/time -v -o out/eqcheck.time eqcheck --config job.yaml > out/eqcheck.out 2>&1 || status=$?

# Judge the result
# Only exit 0 with a full proof passes. A time-out or an undecided point ends
# with another code, which fails here too.
verdict=$(grep -o "Verdict: .*" out/eqcheck.out | tail -1 || true)
python3 - "$status" "$work/out" "$verdict" "${EQ_LABEL:-placed}" <<'EOF'
import json
import os
import re
import sys

status, out, verdict, label = int(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4]
time_text = open(os.path.join(out, 'eqcheck.time')).read()
wall = re.search(r'Elapsed \(wall clock\) time.*: (\S+)', time_text).group(1)
memory = int(re.search(r'Maximum resident set size \(kbytes\): (\d+)', time_text).group(1)) // 1024

report = {}
report_path = os.path.join(out, 'report.json')
if os.path.exists(report_path):
    report = json.load(open(report_path))
points = [design.get('compare_points', {}) for design in report.get('designs', [])]
compared = report.get('comparison', {}).get('compare_points_compared', 0)
undecided = sum(p.get('open', 0) + p.get('broken', 0) + p.get('one_sided', 0) for p in points)

proved = report.get('verdict') == 'EQUIVALENT' and report.get('end') == 'pass'
if status == 0 and proved and compared > 0 and undecided == 0:
    print(f'part-eqcheck: PASS, {label} netlist equal to the RTL at {compared} points '
          f'({wall} wall, {memory} MB)')
    sys.exit(0)

for difference in report.get('comparison', {}).get('differences', [])[:8]:
    print(f'eqcheck_part: difference {json.dumps(difference)[:300]}')
log_path = os.path.join(out, 'eqcheck.log')
if os.path.exists(log_path):
    for line in open(log_path):
        if 'diagnosis:' in line:
            print('eqcheck_part: ' + line.split('diagnosis:', 1)[1].strip()[:300])
if undecided:
    print(f'eqcheck_part: {undecided} compare points open, broken or on one side only')
print(f'part-eqcheck: FAIL (exit {status}, {wall} wall, {memory} MB) '
      f'{verdict or "no verdict, see " + os.path.join(out, "eqcheck.out")}')
sys.exit(1)
EOF
