#!/bin/bash
# Scan chain check and shift simulation on the final netlist
# Usage: scripts/scan_shift.sh [BUILD_DIR | NETLIST.v | DATABASE.odb]   (default build/witham_ite)
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-$root/build/witham_ite}
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
started=$(date +%s)

fail() {
    echo "scan_shift: FAIL: $1"
    exit 1
}

elapsed() {
    echo $(( $(date +%s) - started ))
}

# Inputs
case $target in
    *.odb)
        database=$target
        folder=$(dirname "$target")
        ;;
    *.v)
        netlist=$target
        folder=$(dirname "$target")
        ;;
    *)
        folder=$target
        netlist=$target/6_final.v
        ;;
esac
order=${SCAN_CHAINS:-$folder/scan_chains.txt}
work=${SCAN_WORK:-$folder/scan_shift}
[ -d "$folder" ] || fail "no folder $folder"
[ -f "$order" ] || fail "no chain order $order"
for tool in python3 yosys iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/*.log "$work"/chains.hex "$work"/shift.vvp

# Netlist from a database
if [ -n "${database:-}" ]; then
    [ -f "$database" ] || fail "no database $database"
    netlist=$work/netlist.v
    echo "read_db {$database}" > "$work/write_netlist.tcl"
    echo "write_verilog {$netlist}" >> "$work/write_netlist.tcl"
    timeout 300 openroad -exit -no_init -no_splash -threads 1 "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1 ||
        fail "writing the netlist from $database, see $work/netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# Cell models
# Yosys writes them from the kit's Liberty, which gives the clock gate no function, so its hand model is added.
libraries=""
for vt in L R SL; do
    for group in AO_${vt}VT_TT_nldm_211120 INVBUF_${vt}VT_TT_nldm_220122 OA_${vt}VT_TT_nldm_211120 SIMPLE_${vt}VT_TT_nldm_211120 SEQ_${vt}VT_TT_nldm_220123; do
        library=$(ls "$platform_dir"/lib/NLDM/asap7sc7p5t_$group.lib* 2> /dev/null | head -1)
        [ -n "$library" ] || fail "no Liberty for $group in $platform_dir/lib/NLDM"
        libraries="$libraries read_liberty -ignore_miss_func $library;"
    done
done
timeout 300 yosys -q -l "$work/cells.log" -p "$libraries opt_clean -purge; write_verilog -noattr $work/cells.v" > /dev/null 2>&1 ||
    fail "cell models, see $work/cells.log"
models="$work/cells.v $root/tests/sim/ICGx1_ASAP7_75t_R.v $(ls "$root"/models/*.v)"
echo "scan_shift: cell models at $(elapsed) s"

# Structure
timeout 600 python3 "$root/tests/scan/check_chains.py" --netlist "$netlist" --order "$order" \
    --models $models --table "$work/chains.hex" --stubs "$work/physical_cells.v" > "$work/structure.log" 2>&1
structure=$?
if [ $structure -ne 0 ] && [ $structure -ne 1 ]; then
    cat "$work/structure.log"
    fail "structural check did not run (status $structure), see $work/structure.log"
fi
grep -v "^structure: chain [0-9]* .* PASS$" "$work/structure.log"
[ "$(wc -l < "$work/chains.hex")" -eq 16 ] || fail "structural check wrote no chain table"
echo "scan_shift: structure checked at $(elapsed) s"

# Pattern at least 64 bits longer than the longest chain
longest=0
while read -r word; do
    length=$(( 16#$word & 65535 ))
    [ $length -gt $longest ] && longest=$length
done < "$work/chains.hex"
pattern=$(( (longest / 64 + 2) * 64 ))

# Shift simulation
# SCAN_SIMULATE=0 checks the structure alone, and the run then fails.
if [ "${SCAN_SIMULATE:-1}" = 0 ]; then
    grep "^structure: chain [0-9]* .* PASS$" "$work/structure.log"
    fail "simulation skipped"
fi
timeout 600 iverilog -g2005 -o "$work/shift.vvp" -s scan_shift_tb \
    -P scan_shift_tb.PATTERN_LENGTH=$pattern -P scan_shift_tb.MAXIMUM_LENGTH=$longest \
    -P "scan_shift_tb.TABLE=\"$work/chains.hex\"" \
    "$root/tests/scan/scan_shift_tb.v" "$netlist" $models "$work/physical_cells.v" > "$work/compile.log" 2>&1 ||
    fail "compile, see $work/compile.log"
echo "scan_shift: compiled at $(elapsed) s"
timeout ${SCAN_TIMEOUT:-900} vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1 ||
    fail "simulation stopped (status $?), see $work/shift.log"
grep -q "^shift: done" "$work/shift.log" || fail "simulation did not finish, see $work/shift.log"
echo "scan_shift: simulated $(( longest + pattern )) cycles at $(elapsed) s"

# One line per chain
failures=0
for chain in $(seq 0 15); do
    structure_line=$(grep "^structure: chain $chain [a-z_]* " "$work/structure.log")
    shift_line=$(grep "^shift: chain $chain " "$work/shift.log")
    clock=$(echo "$structure_line" | awk '{print $4}')
    flops=$(echo "$structure_line" | awk '{print $5}')
    structure_result=$(echo "$structure_line" | awk '{print $NF}')
    shift_result=$(echo "$shift_line" | awk '{print $8}')
    if [ "$structure_result" = PASS ] && [ "$shift_result" = PASS ]; then
        result=PASS
    else
        result=FAIL
        failures=$(( failures + 1 ))
    fi
    printf "scan_shift: chain %2d %-8s %5s flops  structure %-4s shift %-4s %s\n" \
        "$chain" "${clock:-?}" "${flops:-?}" "${structure_result:-none}" "${shift_result:-none}" "$result"
    [ "$shift_result" = PASS ] || echo "$shift_line"
done
if [ $structure -ne 0 ] && [ $failures -eq 0 ]; then
    fail "the structural check failed outside the chains, see $work/structure.log"
fi
[ $failures -eq 0 ] || fail "$failures of 16 chains in $(elapsed) s"
echo "scan_shift: PASS, 16 chains, pattern of $pattern bits, $(elapsed) s"
