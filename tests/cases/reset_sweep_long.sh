#!/bin/bash
# Run reset_sweep with its longer waits at seed 8, built as the sign-off bench is
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/cases/reset_sweep_long}
jobs=${JOBS:-2}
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
    echo "reset_sweep_long: build failed, see $out/build.log"
    exit 1
fi

# Run
log=$out/run.log
timeout 600 "$out/obj/bench" +verilator+seed+1 +test=reset_sweep +seed=8 +leaf_order +long_reset_waits > "$log" 2>&1
status=$?
grep -v -e '^- ' -e '^$' "$log" | tail -n 6
last=$(grep -e '^BENCH PASS' -e '^BENCH FAIL' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "reset_sweep_long: FAIL (exit $status), see $log"
    exit 1
fi
echo "reset_sweep_long: PASS"
exit 0
