# kit models and the locked bench's runs, shared by margin.sh and check.sh

kit=$FLOW_HOME/platforms/asap7/verilog

# kit models, the sram's or-write corrected and the clock gate under the rtl's cell name
bench_models() {
    mkdir -p "$1/models"
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x64.v" > "$1/models/fakeram_256x64.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$1/models/fakeram_256x64.v"
    sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$1/models/icg_cells.v"
    grep -q 'module ICGx1_ASAP7_75t_L' "$1/models/icg_cells.v"
}

# runs of the locked bench, one line of plusargs each
bench_runs() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$1" > "$2"
}

# a patched copy of the rtl, with its file list in the design's order
patched_copy() {
    local design=$1 source=$2 folder=$3 change=$4
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$source/rtl" "$folder/rtl"
    patch -p1 -s -d "$folder" < "$change" || return 1
    python3 - "$design" "$source/rtl/" "$folder/rtl/" > "$folder/files.txt" <<'PY'
import json, sys
names = json.load(open(sys.argv[1]))["files"]
assert all(name.startswith(sys.argv[2]) for name in names), "a file outside " + sys.argv[2]
print(" ".join(sys.argv[3] + name[len(sys.argv[2]):] for name in names))
PY
}
