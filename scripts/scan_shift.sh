#!/bin/bash
# Scan shift through every chain of hsc
set -uo pipefail

netlist=$1
report=$2
out=${BUILD_DIR:-build/hsc}/checks/scan_shift
name=$(basename "$netlist" .v)
seed=${SCAN_SHIFT_SEED:-1}
limit=${SCAN_SHIFT_TIMEOUT:-1200}
chains=8
margin=256
start=$SECONDS

fail() {
    echo "FAIL: scan-shift on $netlist: $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[[ -n $netlist && -f $netlist ]] || fail "no netlist"
[[ -n $report && -f $report ]] || fail "no chain report"
for file in scripts/scan_shift_tb.sv models/*.sv; do
    [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Read the chain order, one flop a line as "chain position instance"
declare -A lengths
while read -r chain position instance extra; do
    [[ -z $chain || $chain == \#* ]] && continue
    if [[ -n $extra || ! $chain =~ ^[0-9]+$ || ! $position =~ ^[0-9]+$ || -z $instance ]]; then
        fail "unparsed line in $report: $chain $position $instance $extra"
    fi
    ((chain < chains)) || fail "$report names chain $chain of $chains"
    [[ $position -eq ${lengths[$chain]:-0} ]] || fail "$report gives chain $chain position $position out of order"
    lengths[$chain]=$((position + 1))
done < "$report"
total=0
longest=0
for ((chain = 0; chain < chains; chain++)); do
    count=${lengths[$chain]:-}
    [[ -n $count ]] || fail "no flop of chain $chain in $report"
    total=$((total + count))
    ((count > longest)) && longest=$count
done
echo "scan-shift: $report gives $total flops in $chains chains, the longest $longest"

# Every scan flop of the netlist must be on a chain, and every flop of the report in the netlist
awk '$1 ~ /^SDFH/ { name = $2; gsub(/\\/, "", name); print name }' "$netlist" | sort > "$out/$name.netlist_flops"
awk '$1 !~ /^#/ && NF == 3 { name = $3; gsub(/\\/, "", name); print name }' "$report" | sort > "$out/$name.report_flops"
flops=$(wc -l < "$out/$name.netlist_flops")
[[ $flops -eq $total ]] || fail "the netlist has $flops scan flops, the chains $total"
missing=$(comm -13 "$out/$name.netlist_flops" "$out/$name.report_flops" | head -3)
[[ -z $missing ]] || fail "flops of $report that the netlist lacks: $missing"

# Build the cell models and compile
echo "scan-shift: cell models from the platform"
scripts/xcheck_cells.sh "$out/cells.v" || fail "cannot build the cell models"
echo "scan-shift: compiling $netlist"
if ! iverilog -g2012 -s scan_shift_tb -o "$out/$name.vvp" "$out/cells.v" models/*.sv "$netlist" scripts/scan_shift_tb.sv \
        > "$out/$name.compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$out/$name.compile.log" | head -20
    fail "Icarus cannot compile the netlist"
fi
grep -v "ifnone with an edge-sensitive path" "$out/$name.compile.log" | head -20

# Shift the longest chain's length and a margin
cycles=$((longest + margin))
echo "scan-shift: simulating $cycles cycles, limit $limit s"
timeout "$limit" vvp -n "$out/$name.vvp" +cycles=$cycles +seed="$seed" 2>&1 | tee "$out/$name.log"
status=${PIPESTATUS[0]}
[[ $status -eq 124 ]] && fail "time-out after $limit s"
[[ $status -ne 0 ]] && fail "vvp stopped with status $status"
grep -q '^SCAN_SHIFT FAIL' "$out/$name.log" && fail "$(grep '^SCAN_SHIFT FAIL' "$out/$name.log")"
unparsed=$(grep -v -E '^(scan_shift: |CHAIN [0-9]+ LENGTH -?[0-9]+ CHECKED [0-9]+ MISMATCHES [0-9]+$|SCAN_SHIFT DONE$|.*: \$finish called at )' "$out/$name.log")
[[ -n $unparsed ]] && fail "unexpected lines in the log: $(head -3 <<< "$unparsed")"
grep -q '^SCAN_SHIFT DONE$' "$out/$name.log" || fail "the bench did not finish"

# Judge each chain against its reported length
errors=0
for ((chain = 0; chain < chains; chain++)); do
    line=$(grep -E "^CHAIN $chain " "$out/$name.log")
    [[ -n $line ]] || fail "no result for chain $chain"
    read -r _ _ _ measured _ checked _ mismatches <<< "$line"
    expected=${lengths[$chain]}
    if [[ $measured -ne $expected ]]; then
        echo "scan-shift: chain $chain is $measured flops long in simulation, $expected in $report"
        errors=$((errors + 1))
    elif [[ $mismatches -ne 0 || $checked -lt $margin ]]; then
        echo "scan-shift: chain $chain gave $mismatches wrong bits in $checked"
        errors=$((errors + 1))
    else
        echo "scan-shift: chain $chain shifts $checked bits through $measured flops"
    fi
done
[[ $errors -eq 0 ]] || fail "$errors of $chains chains fail"
echo "PASS: scan-shift on $netlist, $chains chains of $total flops, $((SECONDS - start)) s"
