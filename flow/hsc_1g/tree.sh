#!/usr/bin/env bash
# Lay out the 1.0 GHz grade's copy of the flow in TREE: the base flow's
# scripts, checks and test cases, with the grade's patches (flow/hsc_1g/*.patch); flow/config.tcl made of the base settings
# followed by flow/hsc_1g/settings.tcl; the grade's functional constraints
# as constraints/func.sdc; links to the RTL and models; and design.json
# naming the grade's description. Files are rewritten only where their
# content changes, since the flow's stages follow content.
#   flow/hsc_1g/tree.sh TREE
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
tree=$1
mkdir -p "$tree/flow" "$tree/constraints"

rsync -rlc --delete --exclude /config.tcl --exclude /hsc_1g/ flow/ "$tree/flow/"
rsync -rlc --delete scripts/ "$tree/scripts/"
rsync -rlc --delete tests/ "$tree/tests/"

# The grade's changes to the base scripts, each a patch in flow/hsc_1g,
# applied without fuzz so that a change of the base script stops here
for change in flow/hsc_1g/*.patch; do
    [ -e "$change" ] || continue
    if ! patch -s -p1 -F0 --no-backup-if-mismatch -d "$tree" < "$change"; then
        echo "tree: $change does not apply to the base flow" >&2
        exit 1
    fi
done

# Copy a file when its content differs
put() {
    cmp -s "$1" "$2" || cp "$1" "$2"
}
config=$(mktemp)
trap 'rm -f "$config"' EXIT
cat flow/config.tcl flow/hsc_1g/settings.tcl > "$config"
put "$config" "$tree/flow/config.tcl"
put constraints/hsc_1g/func.sdc "$tree/constraints/func.sdc"
put constraints/shift.sdc "$tree/constraints/shift.sdc"
for item in rtl models eco tb; do
    ln -sfn "$root/$item" "$tree/$item"
done
ln -sfn "$root/designs/hsc_1g.json" "$tree/design.json"
