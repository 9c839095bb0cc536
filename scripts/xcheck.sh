#!/bin/bash
# Four-state check of hsc
set -uo pipefail

name=$1
shift
sources=("$@")
out=${BUILD_DIR:-build/hsc}/checks/xcheck
seed=${XCHECK_SEED:-1}
limit=${XCHECK_TIMEOUT:-900}
start=$SECONDS

fail() {
    echo "FAIL: xcheck on $name: $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "${sources[@]}" scripts/xcheck_tb.sv models/*.sv; do
    [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Build the cell models
echo "xcheck: cell models from the platform"
scripts/xcheck_cells.sh "$out/cells.v" || fail "cannot build the cell models"

# Compile the bench with the design
echo "xcheck: compiling ${sources[*]}"
if ! iverilog -g2012 -s xcheck_tb -o "$out/$name.vvp" "$out/cells.v" models/*.sv "${sources[@]}" scripts/xcheck_tb.sv \
        > "$out/$name.compile.log" 2>&1; then
    grep -v "ifnone with an edge-sensitive path" "$out/$name.compile.log" | head -20
    fail "Icarus cannot compile the design"
fi
grep -v "ifnone with an edge-sensitive path" "$out/$name.compile.log" | head -20

# Simulate from unknown state
echo "xcheck: simulating, seed $seed, limit $limit s"
timeout "$limit" vvp -n "$out/$name.vvp" +seed="$seed" 2>&1 | tee "$out/$name.log"
status=${PIPESTATUS[0]}
[[ $status -eq 124 ]] && fail "time-out after $limit s"
[[ $status -ne 0 ]] && fail "vvp stopped with status $status"

# Judge the log, which holds only the bench's own lines
unparsed=$(grep -v -E '^(xcheck: |XCHECK (PASS|FAIL)|.*: \$finish called at )' "$out/$name.log")
[[ -n $unparsed ]] && fail "unexpected lines in the log: $(head -3 <<< "$unparsed")"
verdicts=$(grep -c -E '^XCHECK (PASS|FAIL)' "$out/$name.log")
[[ $verdicts -ne 1 ]] && fail "the bench gave $verdicts verdicts"
grep -q '^XCHECK PASS' "$out/$name.log" || fail "$(grep '^XCHECK FAIL' "$out/$name.log")"
echo "PASS: xcheck on $name, $((SECONDS - start)) s"
