#!/bin/sh
set -eu
odb=${1:-build/flow/results/asap7/csid/base/3_place.odb}
chains=${2:-build/flow/results/asap7/csid/base/scan_chains.txt}
out=${3:-build/scan}
mkdir -p "$out"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# netlist of the stitched database
cat > "$out/write_netlist.tcl" <<TCL
read_db $odb
write_verilog $out/netlist.v
TCL
openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1

# well taps and fill have no ports and no liberty function
sed -i -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' "$out/netlist.v"

# cell models from the kit's liberty functions; the clock gate has none, so its model is the project's
: > "$out/libs.txt"
for vt in L SL R; do
    flavour=$(case $vt in L) echo LVT ;; SL) echo SLVT ;; R) echo RVT ;; esac)
    for file in $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*; do
        name=$(basename "$file" .gz)
        case "$file" in
            *.gz) gunzip -c "$file" > "$out/$name" ;;
            *) cp "$file" "$out/$name" ;;
        esac
        echo "read_liberty -ignore_miss_func $out/$name" >> "$out/libs.txt"
    done
done
echo "write_verilog -noattr $out/cells.v" >> "$out/libs.txt"
yosys -q -l "$out/cells.log" -s "$out/libs.txt"
sed -i '/^module ICGx[0-9a-z]*_ASAP7_75t_/,/^endmodule/d' "$out/cells.v"
: > "$out/icg.v"
# the synthesized gates (x1) and release 1.3's macro clock gates (x8DC), in every flavour
for size in x1 x8DC; do
    for vt in L SL R; do
        sed -e "s/ICGx1_ASAP7_75t_L/ICG${size}_ASAP7_75t_$vt/" tests/xcheck/icg_model.v >> "$out/icg.v"
    done
done
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"

# chain lengths from the flow's chain list
lengths=$(python3 - "$chains" <<PY
import collections, sys
counts = collections.Counter()
for line in open(sys.argv[1]):
    if line.strip() and not line.startswith("#"):
        counts[int(line.split()[0])] += 1
if sorted(counts) != list(range(9)):
    sys.exit("scan_shift: chains %s, expected 0 to 8" % sorted(counts))
print(" ".join("+length%d=%d" % (chain, counts[chain]) for chain in range(9)))
PY
)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module csid_scan_tb -Mdir "$out/obj" \
    tests/scan/csid_scan_tb.sv "$out/netlist.v" "$out/cells.v" "$out/icg.v" "$out/fakeram_256x64.v" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }
"$out/obj/Vcsid_scan_tb" $lengths | tee "$out/scan.log"
grep -q '^SCAN PASS' "$out/scan.log"
