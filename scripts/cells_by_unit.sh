#!/bin/sh
set -eu
out=${1:-build/cells_by_unit}
mkdir -p "$out"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
rtl_list=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the kit's liberty files, unzipped into the build folder
libs=""
for part in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls $lib_dir/asap7sc7p5t_${part}_LVT_SS_nldm_*.lib* | head -1)
    case "$file" in
        *.gz) gunzip -c "$file" > "$out/$part.lib" ;;
        *) cp "$file" "$out/$part.lib" ;;
    esac
    libs="$libs $out/$part.lib"
done
liberty_args=""
for lib in $libs; do
    liberty_args="$liberty_args -liberty $lib"
done

# every unit below the top stays a module of its own, so cells are counted per unit
yosys -q -l "$out/yosys.log" -p "
read_slang --ignore-assertions --keep-hierarchy tests/xcheck/cell_stubs.v $rtl_list --top csid;
hierarchy -top csid;
synth -run :fine;
synth -run coarse:fine;
synth -run fine:;
dfflibmap $liberty_args;
abc -D 889 $liberty_args;
opt_clean -purge;
tee -o $out/stat.txt stat $liberty_args"
python3 scripts/cells_by_unit.py "$out/stat.txt"
