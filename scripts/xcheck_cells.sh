#!/bin/bash
# ASAP7 cell models for LVT and SLVT
set -euo pipefail

output=$1
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/empty.v)
for file in "${sources[@]}"; do
    [[ -f $file ]] || { echo "xcheck_cells: missing $file" >&2; exit 1; }
done

# Take the primitives once and rename the RVT modules for each flavor. The
# platform ships models for RVT alone, and the flavors share their function.
mkdir -p "$(dirname "$output")"
{
    echo '`timescale 1ns/10ps'
    awk '/^primitive / { split($2, name, " "); keep = !seen[name[1]]++ } /^primitive /,/^endprimitive/ { if (keep) print }' \
        "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v
    for flavor in L SL; do
        awk '/^module /,/^endmodule/' "${sources[@]}" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g"
    done
} > "$output.tmp"
mv "$output.tmp" "$output"
echo "xcheck_cells: wrote $(grep -c '^module ' "$output") cell models to $output"
