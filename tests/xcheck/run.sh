#!/bin/sh
# Four-state reset check of witham_ite under Icarus; fails unless the last line is XCHECK PASS
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$out"
cd "$root"
iverilog -g2012 -o "$out/xcheck.vvp" -s witham_xcheck_tb \
    rtl/*.v models/*.v tests/sim/*.v tests/xcheck/witham_xcheck_tb.sv > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
    cat "$out/compile.log"
    echo "XCHECK FAIL: compile"
    exit 1
fi
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep XCHECK "$out/run.log" | head -20
last=$(grep -v '^VCD\|finish called' "$out/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
    echo "XCHECK FAIL: see $out/run.log"
    exit 1
fi
exit 0
