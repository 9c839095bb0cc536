#!/bin/bash
# Netlist whose credit counters lose their reset
set -euo pipefail

case_dir=${BUILD_DIR:-build/hsc}/cases/xcheck_lost_reset
rm -rf "$case_dir"
mkdir -p "$case_dir/rtl"

# Share the unpacked Liberty of the main build
if [[ -d ${BUILD_DIR:-build/hsc}/lib ]]; then
    ln -s "$(readlink -m "${BUILD_DIR:-build/hsc}/lib")" "$case_dir/lib"
fi

# Copy the RTL and drop the reset of the owed-credit count
files=()
for file in $(jq -r '.files[]' design.json); do
    cp "$file" "$case_dir/rtl/"
    files+=("$case_dir/rtl/$(basename "$file")")
done
queue=$case_dir/rtl/hsc_credit_queue.sv
sed -i "/^ *owed <= '0;$/d" "$queue"
if diff -q rtl/hsc_credit_queue.sv "$queue" > /dev/null; then
    echo "xcheck_lost_reset: no reset of owed found in rtl/hsc_credit_queue.sv"
    exit 1
fi
diff rtl/hsc_credit_queue.sv "$queue" || true

# Synthesize the copy with the flow's script
echo "xcheck_lost_reset: synthesizing the copy"
BUILD_DIR=$(readlink -m "$case_dir") RTL_FILES="${files[*]}" yosys -q -c flow/synth.tcl > "$case_dir/synth.log" 2>&1 || {
    tail -20 "$case_dir/synth.log"
    exit 1
}
echo "xcheck_lost_reset: wrote $case_dir/synth/hsc.v"
