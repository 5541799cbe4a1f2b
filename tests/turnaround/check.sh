#!/bin/bash
set -eu
label=$1
design=$2
source=$3
out=$4
shift 4
jobs=${TURNAROUND_JOBS:-3}
. tests/turnaround/common.sh
monitor=tests/turnaround/turnaround_monitor.sv

fail() {
    echo "turnaround-check: $label: $*"
    exit 1
}

# inputs
for file in "$design" "$source/rtl" "$monitor" tb/csid_tb.sv "$kit/fakeram_256x64.v" \
    "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -e "$file" ] || fail "missing $file"
done
for name in "$@"; do
    [ -s "tests/turnaround/$name.patch" ] || fail "missing tests/turnaround/$name.patch"
done
rm -rf "$out"
mkdir -p "$out/models"

bench_models "$out"
bench_runs "$design" "$out/runs.txt"
[ -s "$out/runs.txt" ] || fail "no bench runs in $design"
runs=$(wc -l < "$out/runs.txt")

# copies: the release as it stands, then one for each patch
copies="release $*"
for copy in $copies; do
    mkdir -p "$out/$copy"
    if [ "$copy" = release ]; then
        python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$out/$copy/files.txt"
        continue
    fi
    patched_copy "$design" "$source" "$out/$copy" "tests/turnaround/$copy.patch" || fail "$copy.patch does not apply"
done

# bench builds, side by side
# The generated code is compiled at -Og. The bench's main process becomes one coroutine of about
# 35,000 lines, which takes most of a build at the default -Os, and -Og about halves the build
# without slowing the runs.
for copy in $copies; do
    (
        status=0
        timeout 900 verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-SPECIFYIGN --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-Og" --Mdir "$out/$copy/obj" \
            --top-module csid_tb "$out/models/fakeram_256x64.v" "$out/models/icg_cells.v" $(cat "$out/$copy/files.txt") \
            tb/csid_tb.sv "$monitor" > "$out/$copy/build.log" 2>&1 || status=$?
        echo "$status" > "$out/$copy/build.status"
    ) &
done
wait
for copy in $copies; do
    if [ "$(cat "$out/$copy/build.status")" != 0 ] || [ ! -x "$out/$copy/obj/Vcsid_tb" ]; then
        tail -30 "$out/$copy/build.log"
        fail "$copy: the bench did not build"
    fi
done

# Every run goes on past a flagged boundary, so that the bench still judges every answer.
run() {
    local directory=$1 plusargs=$2 name status=0
    name=$(echo "$plusargs" | tr -d + | tr ' ' ,)
    timeout 300 "$directory/obj/Vcsid_tb" +verilator+seed+1 +verilator+error+limit+100000 $plusargs \
        < /dev/null > "$directory/run.$name.log" 2>&1 || status=$?
    echo "$status" > "$directory/run.$name.status"
}

for copy in $copies; do
    while read -r plusargs; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n || true
        done
        run "$out/$copy" "$plusargs" &
    done < "$out/runs.txt"
done
wait

# judgement of each run
# A patched copy may also fail the rtl's own turnaround assertions. Anything else that reports an
# error, or a run that does not end in BENCH PASS, judges nothing.
result=0
for copy in $copies; do
    directory=$out/$copy
    : > "$directory/figures.txt"
    while read -r plusargs; do
        name=$(echo "$plusargs" | tr -d + | tr ' ' ,)
        log=$directory/run.$name.log
        status=$(cat "$directory/run.$name.status")
        [ "$status" -ne 124 ] || fail "$copy: run $name timed out"
        allowed='u_turnaround_monitor'
        [ "$copy" = release ] || allowed='u_turnaround_monitor\|\.layer_turnaround: \|\.softmax_turnaround: '
        if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log" ||
            grep '%Error' "$log" | grep -q -v "$allowed"; then
            tail -20 "$log"
            fail "$copy: run $name did not end in BENCH PASS (status $status)"
        fi
        summary=$(grep '^turnaround all: ' "$log") || fail "$copy: run $name has no monitor summary"
        layers=$(echo "$summary" | sed 's/.* layers \([0-9]*\) .*/\1/')
        checked=$(echo "$summary" | sed 's/.* checked \([0-9]*\) .*/\1/')
        if [ "$layers" -gt 0 ] && [ "$checked" -eq 0 ]; then
            fail "$copy: run $name ran $layers layers and checked no boundary"
        fi
        grep '^turnaround .*: count ' "$log" >> "$directory/figures.txt" || true
        echo "$summary" >> "$directory/totals.txt"
    done < "$out/runs.txt"

    # figures over all runs
    read -r checked longest over report_start formatter zero mismatches <<EOF
$(awk '{ gsub(",", ""); for (i = 1; i < NF; i++) value[$i] = $(i + 1);
         checked += value["checked"]; over += value["over"]; start += value["start"]; formatter += value["formatter"];
         zero += value["step"]; mismatches += value["mismatches"]; if (value["max"] > longest) longest = value["max"] }
       END { print checked + 0, longest + 0, over + 0, start + 0, formatter + 0, zero + 0, mismatches + 0 }' \
       "$directory/totals.txt")
EOF
    [ "$checked" -gt 0 ] || fail "$copy: no boundary checked in $runs runs"
    if [ "$copy" = release ]; then
        if [ "$over" -eq 0 ] && [ "$mismatches" -eq 0 ] && ! grep -q '%Error' "$directory"/run.*.log; then
            echo "turnaround-check: $label max $longest cycles over $checked boundaries, all $runs runs pass"
        else
            echo "turnaround-check: $label flagged, max $longest cycles, $over of $checked boundaries over the limit"
            result=1
        fi
    elif [ "$over" -gt 0 ]; then
        echo "turnaround-check: $copy caught, max $longest cycles, $over of $checked boundaries over the limit, all $runs runs still pass"
    else
        echo "turnaround-check: $copy not caught, max $longest cycles over $checked boundaries"
        result=1
    fi
    awk '{ kind = substr($0, 12, index($0, ": count") - 12); count[kind] += $(NF - 4);
           if (!(kind in low) || $(NF - 2) < low[kind]) low[kind] = $(NF - 2);
           if ($NF > high[kind]) high[kind] = $NF }
         END { for (kind in count) printf "turnaround-check:   %s: %d boundaries, %d to %d cycles\n", kind, count[kind], low[kind], high[kind] }' \
        "$directory/figures.txt" | sort
    echo "turnaround-check:   not checked: $report_start report starts, $formatter held by the formatter"
    echo "turnaround-check:   $zero first steps with every column 0 operand zero, $mismatches column 0 entry mismatches"
done

[ "$result" -eq 0 ] || fail "FAIL"
