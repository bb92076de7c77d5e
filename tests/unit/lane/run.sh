#!/bin/sh
# Lane and pad link unit tests on Icarus; the kit's cell model gives the clock gate.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/lane}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
rm -f "$build/mac_lane" "$build/pad_link"

# The kit model's specify block draws harmless "sorry" notes from Icarus.
iverilog -g2005 -o "$build/mac_lane" -s witham_mac_lane_tb \
    "$root/tests/unit/lane/witham_mac_lane_tb.v" \
    "$root/rtl/witham_mac_lane.v" "$root/rtl/witham_gf64_partial.v" "$root/rtl/witham_gf64_reduce.v" \
    "$root/rtl/witham_clock_gate.v" "$cells" 2>&1 | grep -v "sorry: ifnone" || true
vvp -n "$build/mac_lane" > "$build/mac_lane.log"
cat "$build/mac_lane.log"

iverilog -g2005 -o "$build/pad_link" -s witham_pad_link_tb \
    "$root/tests/unit/lane/witham_pad_link_tb.v" "$root/rtl/witham_pad_link.v" \
    "$root/rtl/witham_clock_gate.v" "$cells" 2>&1 | grep -v "sorry: ifnone" || true
vvp -n "$build/pad_link" > "$build/pad_link.log"
cat "$build/pad_link.log"

grep -q "^TEST PASS" "$build/mac_lane.log"
grep -q "^TEST PASS" "$build/pad_link.log"
echo "UNIT PASS"
