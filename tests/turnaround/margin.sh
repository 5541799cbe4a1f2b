#!/bin/sh
set -eu
design=$1
source=$2
out=$3
shift 3
jobs=${TURNAROUND_JOBS:-3}
. tests/turnaround/common.sh
bench_models "$out"
bench_runs "$design" "$out/runs.txt"

missed=""
for name in "$@"; do
    copy=$out/$name
    patched_copy "$design" "$source" "$copy" "tests/turnaround/$name.patch"
    files=$(cat "$copy/files.txt")

    # bench build
    if ! verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --x-initial unique --x-assign unique --Mdir "$copy/obj" --top-module csid_tb \
        "$out/models/fakeram_256x64.v" "$out/models/icg_cells.v" $files tb/csid_tb.sv > "$copy/build.log" 2>&1; then
        tail -30 "$copy/build.log"
        echo "turnaround-margin: $name: the bench did not build"
        exit 1
    fi

    # Each run goes on past a failed assertion, so that the bench still judges every answer. A run
    # that does not end in BENCH PASS, or fails anything but a turnaround assertion, judges nothing.
    : > "$copy/fired.txt"
    while read -r plusargs; do
        run=$(echo "$plusargs" | tr -d + | tr ' ' ,)
        log=$copy/run.$run.log
        status=0
        timeout 300 "$copy/obj/Vcsid_tb" +verilator+seed+1 +verilator+error+limit+100000 $plusargs < /dev/null > "$log" 2>&1 || status=$?
        if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log" ||
            grep '%Error' "$log" | grep -q -v -e '\.layer_turnaround: ' -e '\.softmax_turnaround: '; then
            tail -20 "$log"
            echo "turnaround-margin: $name: run $run did not end in BENCH PASS (status $status)"
            exit 1
        fi
        for assertion in layer_turnaround softmax_turnaround; do
            count=$(grep -c "Assertion failed in .*\.$assertion: " "$log" || true)
            if [ "$count" -gt 0 ]; then
                first=$(grep -m 1 "Assertion failed in .*\.$assertion: " "$log" | sed 's/^\[\([0-9]*\)\].*/\1/')
                echo "$assertion $run $count $first" >> "$copy/fired.txt"
            fi
        done
    done < "$out/runs.txt"

    runs=$(wc -l < "$out/runs.txt")
    if [ -s "$copy/fired.txt" ]; then
        echo "turnaround-margin: $name caught, and all $runs runs still pass"
        while read -r assertion run count first; do
            echo "turnaround-margin:   $assertion failed $count times in $run, first at $((first / 1000)) ns"
        done < "$copy/fired.txt"
    else
        echo "turnaround-margin: $name not caught, all $runs runs pass and no turnaround assertion failed"
        missed="$missed $name"
    fi
done

if [ -n "$missed" ]; then
    echo "turnaround-margin: FAIL, not caught:$missed"
    exit 1
fi
echo "turnaround-margin: every patch caught"
