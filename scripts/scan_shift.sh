#!/bin/bash
# Scan shift simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
    echo "usage: scripts/scan_shift.sh part NETLIST CHAINS [BUILD]"
    echo "       scripts/scan_shift.sh top NETLIST CHAINS PART_NETLIST PART_CHAINS [BUILD]"
    exit 2
}

fail() {
    echo "scan: FAIL, $*"
    exit 1
}

# Read the arguments
level=${1:-}
case "$level" in
    part)
        [ $# -ge 3 ] || usage
        netlist=$(realpath -m "$2")
        chains=$(realpath -m "$3")
        build=$(realpath -m "${4:-$root/build/checks/scan_part}")
        part_netlist=
        part_chains=
        ;;
    top)
        [ $# -ge 5 ] || usage
        netlist=$(realpath -m "$2")
        chains=$(realpath -m "$3")
        part_netlist=$(realpath -m "$4")
        part_chains=$(realpath -m "$5")
        build=$(realpath -m "${6:-$root/build/checks/scan_top}")
        ;;
    *)
        usage
        ;;
esac
for file in "$netlist" "$chains" $part_netlist $part_chains; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
cd "$root"
start=$(date +%s)
mkdir -p "$build"

# Read a chain file into "NUMBER LENGTH" lines
# Every line must be a chain heading or a flop name, and each chain must list
# exactly as many flops as its heading gives.
read_chains() {
    awk -v file="$1" '
        function close_chain() {
            if (chain != "" && names != length_given) {
                printf "%s: chain %s lists %d flops, its heading says %d\n", file, chain, names, length_given > "/dev/stderr"
                bad = 1
            }
        }
        /^chain [0-9]+ scan_in\[[0-9]+\] scan_out\[[0-9]+\] [0-9]+$/ {
            close_chain()
            chain = $2
            length_given = $5
            names = 0
            if (chain in seen) {
                printf "%s: chain %s appears twice\n", file, chain > "/dev/stderr"
                bad = 1
            }
            seen[chain] = 1
            print chain, length_given
            next
        }
        /^[^ \t]+$/ && chain != "" {
            names++
            next
        }
        {
            printf "%s:%d: cannot read \"%s\"\n", file, NR, $0 > "/dev/stderr"
            bad = 1
        }
        END {
            close_chain()
            if (chain == "") {
                printf "%s: no chain\n", file > "/dev/stderr"
                bad = 1
            }
            exit bad
        }' "$1"
}

# Build the chain table of the level
# At the top, chain 4p + c runs through chain c of u_part<p>, and chain 20
# through the link_clk registers.
link_chains=" 20 "
table="$build/chains.txt"
if [ "$level" = part ]; then
    read_chains "$chains" > "$table" || fail "cannot read $chains"
    link_chains=" "
else
    read_chains "$chains" > "$build/top_chains.txt" || fail "cannot read $chains"
    read_chains "$part_chains" > "$build/part_chains.txt" || fail "cannot read $part_chains"
    part_count=$(wc -l < "$build/part_chains.txt")
    {
        for part in 0 1 2 3; do
            awk -v part=$part -v count="$part_count" '{ print part * count + $1, $2 }' "$build/part_chains.txt"
        done
        cat "$build/top_chains.txt"
    } | sort -n > "$table"
fi
chain_count=$(wc -l < "$table")
awk '$1 != NR - 1 { exit 1 }' "$table" || fail "the chains are not numbered 0 to $((chain_count - 1))"

# Hold the table to the netlist's scan ports
width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' "$netlist" | head -n 1)
[ -n "$width" ] || fail "$netlist has no scan_in bus"
[ "$((width + 1))" -eq "$chain_count" ] || fail "$netlist has $((width + 1)) scan inputs, the chain files give $chain_count chains"
echo "scan: $level, $chain_count chains from $chains${part_chains:+ and $part_chains}"

# Make the cell models from the kit's Liberty
# The models carry no delay. The clock gate's statetable gives no model, so
# the testbench's own model of the gate stands in.
liberty=${SCAN_LIBERTY:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -s "$liberty" ] || fail "$liberty is missing"
cells="$build/cells.v"
if [ ! -s "$cells" ] || [ "$liberty" -nt "$cells" ]; then
    echo "scan: cell models from $liberty"
    TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells" \
        > "$build/cells.log" 2>&1 || { cat "$build/cells.log"; fail "cannot make the cell models"; }
fi

# Build the testbench
echo "scan: building the testbench in $build"
defines="+define+SCAN_CHAINS=$chain_count"
[ "$level" = top ] && defines="$defines +define+SCAN_TOP"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        +define+FUNCTIONAL $defines --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb \
        -j 4 --x-initial unique --x-assign unique \
        "$cells" tb/sg13g2_slgcp_1.v \
        "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        $part_netlist "$netlist" tb/scan_shift_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 -e '%Error' -e 'error:' "$build/build.log"
    fail "the testbench does not build, see $build/build.log"
fi
echo "scan: built in $(( $(date +%s) - build_start )) s"

# Shift every chain
awk -v link="$link_chains" '{ print $1, $2, index(link, " " $1 " ") ? "link_clk" : "core_clk" }' \
    "$table" > "$build/clocks.txt"
seed=${SCAN_SEED:-1}
log="$build/scan.log"
"$build/obj/scan_shift_tb" "+chains=$build/clocks.txt" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" \
    > "$log" 2>&1
status=$?
grep '^scan: \|^SCAN ' "$log"
echo "scan: $level took $(( $(date +%s) - start )) s"
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
    grep -v '^scan: \|^SCAN \|^- ' "$log" | tail -n 5
    fail "see $log"
fi
