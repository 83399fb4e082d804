#!/bin/sh
# --------------------------------------------------------------------
# run.sh
# Builds the testbench and runs its tests
# --------------------------------------------------------------------

# usage: tb/run.sh [-n] [plusargs ...]   (-n skips the build)

set -e
cd "$(dirname "$0")/.."
out=build/tb
mkdir -p $out

if [ "$1" = "-n" ]; then
    shift
else
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
        --timescale 1ns/1ps --top-module mau_cluster_tb -Mdir $out/obj \
        model/fakeram_256x128.v model/icg_cell.v $files tb/mau_cluster_tb.sv \
        > $out/build.log 2>&1 || { tail -40 $out/build.log; exit 1; }
fi

if [ $# -eq 0 ]; then
    set -- workload stateful stateful_regs tables config lanes core_reset cfg_reset busy_release models hazards \
        "random seed=1" "random seed=2"
fi

status=0
for run in "$@"; do
    name=$(echo "$run" | tr ' +=' '_..' | sed 's/^\.//')
    args=$(echo "$run" | sed 's/^/+test=/; s/ / +/g')
    start=$(date +%s.%N)
    $out/obj/Vmau_cluster_tb $args +period_ns=0.909 > $out/$name.log 2>&1 || true
    end=$(date +%s.%N)
    last=$(grep -v '^- ' $out/$name.log | tail -1)
    printf '%-28s %6.2f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$last"
    case "$last" in
        "BENCH PASS") ;;
        *) status=1 ;;
    esac
done
exit $status
