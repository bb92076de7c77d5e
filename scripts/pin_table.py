#!/usr/bin/env python3
"""Pin positions of the integration notes' table "Pin order by edge", read from a final DEF.

Usage: pin_table.py FINAL_DEF

Prints the die size and one line per row of the table: edge, pins, count and position in um
from the die's south-west corner (x on the north and south edges, y on the west and east edges).
Each row names its pins by pattern; a pin that matches no row, a row that matches no pin, or a
pin on the wrong edge fails the script.
"""
import re
import sys

# (edge, text in the table, pin name patterns)
ROWS = [
    ("north", "req_valid, req_ready", [r"req_valid", r"req_ready"]),
    ("north", "req_data", [r"req_data\[\d+\]"]),
    ("north", "core_clk, core_rst_n", [r"core_clk", r"core_rst_n"]),
    ("north", "rsp_valid, rsp_ready", [r"rsp_valid", r"rsp_ready"]),
    ("north", "rsp_data", [r"rsp_data\[\d+\]"]),
    ("west", "aes_req_valid, aes_req_ready", [r"aes_req_valid", r"aes_req_ready"]),
    ("west", "aes_req_key", [r"aes_req_key\[\d+\]"]),
    ("west", "aes_req_data", [r"aes_req_data\[\d+\]"]),
    ("west", "aes_pad_valid, aes_pad_ready", [r"aes_pad_valid", r"aes_pad_ready"]),
    ("west", "aes_pad_data", [r"aes_pad_data\[\d+\]"]),
    ("south", "axi_awvalid, axi_awready, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst",
     [r"axi_aw\w+(\[\d+\])?"]),
    ("south", "axi_wvalid, axi_wready, axi_wlast, axi_wstrb",
     [r"axi_wvalid", r"axi_wready", r"axi_wlast", r"axi_wstrb\[\d+\]"]),
    ("south", "axi_bvalid, axi_bready, axi_bid, axi_bresp", [r"axi_b\w+(\[\d+\])?"]),
]
for pair in range(4):
    low = 64 * pair
    ROWS.append(("south", f"axi_rdata[{low + 63}:{low}], axi_wdata[{low + 63}:{low}] (FIFO pair {pair})",
                 [rf"axi_[rw]data\[{bit}\]" for bit in range(low, low + 64)]))
    if pair == 1:
        ROWS.append(("south", "mem_clk, mem_rst_n", [r"mem_clk", r"mem_rst_n"]))
ROWS += [
    ("south", "axi_rvalid, axi_rready, axi_rid, axi_rresp, axi_rlast",
     [r"axi_rvalid", r"axi_rready", r"axi_rid(\[\d+\])?", r"axi_rresp\[\d+\]", r"axi_rlast"]),
    ("south", "axi_arvalid, axi_arready, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst",
     [r"axi_ar\w+(\[\d+\])?"]),
    ("east", "scan_en, test_mode", [r"scan_en", r"test_mode"]),
    ("east", "scan_in[n] then scan_out[n], for n = 14, 15 and 0 to 13", [r"scan_(in|out)\[\d+\]"]),
]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("pin_table: no DIEAREA")
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("pin_table: no PINS section")
    pins = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit(f"pin_table: pin {name} is not placed")
        pins[name] = (int(place.group(1)) - x0, int(place.group(2)) - y0)
    return units, (x1 - x0, y1 - y0), pins


def edge_of(point, size):
    x, y = point
    width, height = size
    if y == height or y >= height - 200:
        return "north"
    if y <= 200:
        return "south"
    if x <= 200:
        return "west"
    if x >= width - 200:
        return "east"
    return "inside"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    units, size, pins = read_def(sys.argv[1])
    claimed = {}
    lines = []
    status = 0
    for edge, text, patterns in ROWS:
        members = [name for name in pins if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if not members:
            print(f"pin_table: no pin for row '{text}'", file=sys.stderr)
            status = 1
            continue
        for name in members:
            if name in claimed:
                print(f"pin_table: {name} matches rows '{claimed[name]}' and '{text}'", file=sys.stderr)
                status = 1
            claimed[name] = text
            if edge_of(pins[name], size) != edge:
                print(f"pin_table: {name} is on the {edge_of(pins[name], size)} edge, not {edge}", file=sys.stderr)
                status = 1
        axis = 0 if edge in ("north", "south") else 1
        spots = sorted(pins[name][axis] / units for name in members)
        if len(spots) == 1:
            where = f"{spots[0]:.1f}"
        elif len(spots) == 2:
            where = f"{spots[0]:.1f}, {spots[1]:.1f}"
        else:
            where = f"{spots[0]:.1f} to {spots[-1]:.1f}"
            if text.startswith("scan_in"):
                where += f", {(spots[-1] - spots[0]) / (len(spots) - 1):.1f} apart"
        lines.append(f"   {edge:<5} {text:<92} {len(members):<5} {where}")
    for name in pins:
        if name not in claimed:
            print(f"pin_table: pin {name} is in no row", file=sys.stderr)
            status = 1
    print(f"die {size[0] / units:.3f} x {size[1] / units:.3f} um")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
