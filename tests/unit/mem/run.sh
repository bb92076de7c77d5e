#!/bin/bash
# Builds and runs the memory port unit bench over a few seeds (SIM=icarus for Icarus)
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
sim=${SIM:-verilator}
out=${OUT:-$root/build/mem/unit/$sim}
mkdir -p "$out"
cd "$root"
sources="tests/unit/mem/mem_port_tb.v tests/unit/mem/sync_skew.v ${PORT_RTL:-rtl/witham_mem_port.v}
    rtl/witham_regfile_64x64.v rtl/witham_reset_sync.v rtl/witham_clock_gate.v
    tests/sim/ICGx1_ASAP7_75t_R.v models/fakeregfile_64x64.v"
if [ "$sim" = icarus ]; then
    iverilog -g2005-sv -s mem_port_tb -o "$out/mem_port_tb.vvp" $sources > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
    bench="vvp -n $out/mem_port_tb.vvp"
else
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module mem_port_tb \
        -Mdir "$out/obj" -o mem_port_tb $sources > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
    bench="$out/obj/mem_port_tb"
fi
# Random runs with resets of 16 cycles of their own clock or pulses of 1 ns, and directed sweeps
# of one reset against the other's handshake
status=0
runs=${RUNS:-"1 2 3 4 5:short 6:short 7:sweep 8:sweep 9:sweep 10:sweep 11:sweepshort 12:sweepshort"}
for run in $runs; do
    seed=${run%%:*}
    args="+seed=$seed +verilator+seed+$seed"
    case $run in
        *short) args="$args +core_reset_ps=1000 +mem_reset_ps=1000" ;;
    esac
    case $run in
        *sweep*) args="$args +sweep" ;;
    esac
    log=$out/run_${run/:/_}.log
    $bench $args > "$log" 2>&1 || true
    last=$(grep -v -e "^- " -e '\$finish called' "$log" | tail -n 1)
    echo "$run: $(grep -m1 '^reads' "$log" || true), $(grep -m1 '^resets' "$log" || true): $last"
    [ "$last" = "BENCH PASS" ] || status=1
    if grep -q "BENCH FAIL" "$log"; then
        status=1
    fi
done
exit $status
