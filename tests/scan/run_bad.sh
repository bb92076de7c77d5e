#!/bin/bash
# The scan shift check must fail on broken chains
# Usage: tests/scan/run_bad.sh [BUILD_DIR]   (default build/witham_ite, which needs 6_final.v and scan_chains.txt)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$(cd "${1:-$root/build/witham_ite}" 2> /dev/null && pwd) || {
    echo "run_bad: FAIL: no folder ${1:-$root/build/witham_ite}"
    exit 1
}
work=${SCAN_BAD_WORK:-$folder/scan_bad}
netlist=$folder/6_final.v
order=$folder/scan_chains.txt
failures=0

fail() {
    echo "run_bad: FAIL: $1"
    failures=$(( failures + 1 ))
}

for file in "$netlist" "$order"; do
    if [ ! -f "$file" ]; then
        echo "run_bad: FAIL: no $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work/swapped" "$work/mixed" "$work/broken"

# Result of one chain in a run's output: "<structure> <shift>"
result_of() {
    awk -v chain="$2" '$1 == "scan_shift:" && $2 == "chain" && $3 == chain {print $8, $10}' "$1"
}

# Copy of a netlist with one pin of one instance moved to another net (or left open)
reconnect() {
    python3 - "$@" << 'EOF'
import re
import sys

source, target, name, pin, net = sys.argv[1:]
name = re.sub(r"\\(.)", r"\1", name)
text = open(source).read()
instance = re.compile(r"(\s\\?%s\s*\((?:[^;]*?))\.%s\([^)]*\)" % (re.escape(name), pin))
text, count = instance.subn(lambda match: "%s.%s(%s)" % (match.group(1), pin, net), text, count=1)
if count != 1:
    sys.exit("instance %s not found" % name)
open(target, "w").write(text)
EOF
}

# Missing inputs
if "$root/scripts/scan_shift.sh" "$work/nowhere" > "$work/missing.log" 2>&1; then
    fail "a missing folder passed"
fi
mkdir -p "$work/no_order"
ln -sf "$netlist" "$work/no_order/6_final.v"
if "$root/scripts/scan_shift.sh" "$work/no_order" > "$work/no_order.log" 2>&1; then
    fail "a missing chain order passed"
fi

# Two neighbouring flops of chain 3 swapped in the recorded order
awk '$1 == 3 {count++} $1 == 3 && count == 100 {held = $0; next} {print} $1 == 3 && count == 101 {print held}' \
    "$order" > "$work/swapped/scan_chains.txt"
ln -sf "$netlist" "$work/swapped/6_final.v"
if SCAN_SIMULATE=0 "$root/scripts/scan_shift.sh" "$work/swapped" > "$work/swapped.log" 2>&1; then
    fail "the swapped order passed"
fi
for chain in $(seq 0 15); do
    line=$(grep "^structure: chain $chain [a-z_]* " "$work/swapped/scan_shift/structure.log")
    expected=PASS
    [ $chain -eq 3 ] && expected=FAIL
    [ "${line##* }" = $expected ] || fail "swapped order, chain $chain: '$line', expected $expected"
done
echo "run_bad: swapped order checked"

# The 10th flop of chain 2 moved to mem_clk
moved_flop=$(awk '$1 == 2 {count++} $1 == 2 && count == 10 {print $3}' "$order")
ln -sf "$order" "$work/mixed/scan_chains.txt"
reconnect "$netlist" "$work/mixed/6_final.v" "$moved_flop" CLK mem_clk || fail "could not move $moved_flop to mem_clk"
if SCAN_SIMULATE=0 "$root/scripts/scan_shift.sh" "$work/mixed" > "$work/mixed.log" 2>&1; then
    fail "the mixed clocks passed"
fi
for chain in $(seq 0 15); do
    line=$(grep "^structure: chain $chain [a-z_]* " "$work/mixed/scan_shift/structure.log")
    expected=PASS
    [ $chain -eq 2 ] && expected=FAIL
    [ "${line##* }" = $expected ] || fail "mixed clocks, chain $chain: '$line', expected $expected"
done
echo "run_bad: mixed clocks checked"

# The SI pin of the 400th flop of chain 5 left open, and the last flop of chain 9 left out of the record
open_flop=$(awk '$1 == 5 {count++} $1 == 5 && count == 400 {print $3}' "$order")
awk '$1 == 9 {last = NR} {line[NR] = $0} END {for (i = 1; i <= NR; i++) if (i != last) print line[i]}' \
    "$order" > "$work/broken/scan_chains.txt"
reconnect "$netlist" "$work/broken/6_final.v" "$open_flop" SI "" || fail "could not open the SI pin of $open_flop"
if "$root/scripts/scan_shift.sh" "$work/broken" > "$work/broken.log" 2>&1; then
    fail "the broken netlist passed"
fi
for chain in $(seq 0 15); do
    result=$(result_of "$work/broken.log" $chain)
    case $chain in
        5|9) expected="FAIL FAIL" ;;
        *) expected="PASS PASS" ;;
    esac
    [ "$result" = "$expected" ] || fail "broken netlist, chain $chain: structure and shift '$result', expected '$expected'"
done
grep -q "^shift: chain 5 .* FAIL .* [1-9][0-9]* unknown" "$work/broken/scan_shift/shift.log" ||
    fail "the open SI pin gave no unknown value on chain 5"
echo "run_bad: broken netlist checked"

if [ $failures -ne 0 ]; then
    echo "run_bad: FAIL, $failures problems, logs in $work"
    exit 1
fi
echo "run_bad: PASS, every broken input failed"
