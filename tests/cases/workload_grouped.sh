#!/bin/bash
# The throughput workload with its FETCHes grouped by domain (+grouped), at twelve seeds, built as the
# sign-off bench is. Every walk could once end up waiting in retry with none left to finish, which hung
# the block at four of these seeds.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/cases/workload_grouped}
jobs=${JOBS:-4}
mkdir -p "$out"
cd "$root"

# Build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module witham_ite_tb -o bench \
    -Itb -Irtl models/*.v tests/sim/ICGx1_ASAP7_75t_R.v $rtl $bench > "$out/build.log" 2>&1 \
    && make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
    tail -20 "$out/build.log"
    echo "workload_grouped: build failed, see $out/build.log"
    exit 1
fi

# Run
seeds=$(seq 1 12)
for seed in $seeds; do
    timeout 600 "$out/obj/bench" +verilator+seed+1 +test=workload +seed=$seed +mac_lanes=1 +leaf_order +grouped \
        > "$out/run_$seed.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 1
    done
done
wait
failed=0
for seed in $seeds; do
    last=$(grep -e '^BENCH PASS' -e '^BENCH FAIL' "$out/run_$seed.log" | tail -n 1)
    figure=$(grep -o 'FIGURE node_cycles [0-9.]*' "$out/run_$seed.log" | cut -d' ' -f3)
    if [ "$last" = "BENCH PASS" ]; then
        echo "workload_grouped: seed $seed passes, node_cycles $figure"
    else
        echo "workload_grouped: seed $seed fails: ${last:-no verdict}, see $out/run_$seed.log"
        failed=$((failed + 1))
    fi
done
if [ $failed -ne 0 ]; then
    echo "workload_grouped: FAIL ($failed of 12 seeds)"
    exit 1
fi
echo "workload_grouped: PASS"
exit 0
