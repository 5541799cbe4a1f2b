#!/bin/sh
# Sequential equivalence of one unit between two RTL files (release 1.3's and release 2.0's), by
# Yosys: registers are paired by name (equiv_make), then proved equal by induction (equiv_induct).
# Any unproved pair, a missing file or a Yosys error fails.
# usage: scripts/unit_equiv.sh MODULE GOLD.sv GATE.sv WORKDIR
set -eu
module=$1 gold=$2 gate=$3 work=$4
for f in "$gold" "$gate"; do
    [ -s "$f" ] || { echo "unit_equiv: missing $f" >&2; exit 1; }
done
mkdir -p "$work"
cat > "$work/equiv.ys" <<YS
read_slang $gold --top $module
proc
opt_clean
rename $module gold
design -stash gold
read_slang $gate --top $module
proc
opt_clean
rename $module gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
if yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" >/dev/null 2>&1 && grep -q 'Equivalence successfully proven' "$work/equiv.log"; then
    echo "unit_equiv: $module equal ($gate against $gold)"
else
    grep -E 'unproven|ERROR' "$work/equiv.log" | head -5 >&2 || true
    echo "unit_equiv: $module NOT proved equal (log $work/equiv.log)" >&2
    exit 1
fi
