#!/bin/sh
set -eu
out=${1:-build/xcheck}
rtl_list=${2:-}
mkdir -p "$out"

if [ -z "$rtl_list" ]; then
    rtl_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# rtl to plain verilog, assertions left out because icarus has no concurrent assertions
yosys -q -l "$out/yosys.log" -p "read_slang --ignore-assertions tests/xcheck/cell_stubs.v $rtl_list --top csid; proc; opt_clean; write_verilog -noattr $out/csid_rtl.v"

# kit sram model with its or-write corrected, as a run-time copy
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"

iverilog -g2012 -o "$out/xcheck.vvp" tests/xcheck/csid_xcheck_tb.v tests/xcheck/icg_model.v "$out/fakeram_256x64.v" "$out/csid_rtl.v"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log"
