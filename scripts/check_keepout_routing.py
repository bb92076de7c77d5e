#!/usr/bin/env python3
"""Counts routed wires, vias and patches on M1 to M4 inside the keep-out of a final DEF."""
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_keepout_routing.py FINAL.def")
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL  keepout_routing        could not read {sys.argv[1]}: {error}")
        return 1

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not die or not nets:
        print("FAIL  keepout_routing        no UNITS, DIEAREA or NETS section")
        return 1
    dbu = int(units.group(1))
    die_x1, die_y1, die_x2, die_y2 = (int(value) for value in die.groups())

    # Keep-out: 10 x 10 um centred 40% across and 55% up the die
    centre_x = die_x1 + 0.40 * (die_x2 - die_x1)
    centre_y = die_y1 + 0.55 * (die_y2 - die_y1)
    half = 5.0 * dbu
    box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)

    def inside(x, y):
        return box[0] < x < box[2] and box[1] < y < box[3]

    def crosses(x1, y1, x2, y2):
        return min(x1, x2) < box[2] and max(x1, x2) > box[0] and min(y1, y2) < box[3] and max(y1, y2) > box[1]

    shapes = 0
    segments = 0
    offenders = set()
    token = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|\b(ROUTED|NEW|FIXED|COVER)\s+(\w+)|(;)|(\S+)")
    for entry in re.split(r"\n\s*- ", nets.group(1))[1:]:
        name = entry.split()[0]
        layer = None
        last = None
        for match in token.finditer(entry):
            if match.group(8):
                layer = match.group(9)
                last = None
            elif match.group(1):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                if last is not None and layer in LOW_LAYERS:
                    segments += 1
                    if crosses(last[0], last[1], x, y):
                        shapes += 1
                        offenders.add(name)
                last = (x, y)
            elif match.group(3):
                rect_layer = match.group(3)
                if last is not None and rect_layer in LOW_LAYERS:
                    x1 = last[0] + int(match.group(4))
                    y1 = last[1] + int(match.group(5))
                    x2 = last[0] + int(match.group(6))
                    y2 = last[1] + int(match.group(7))
                    if crosses(x1, y1, x2, y2):
                        shapes += 1
                        offenders.add(name)
            elif match.group(11) and last is not None and layer in LOW_LAYERS and not match.group(11).startswith("+"):
                # A via at the last point joins the current layer to the next one
                if re.match(r"^[A-Za-z]\w*$", match.group(11)) and inside(*last):
                    shapes += 1
                    offenders.add(name)

    if segments == 0:
        print("FAIL  keepout_routing        no routed segment on M1 to M4 was read")
        return 1
    detail = f"{shapes} signal shapes on M1 to M4 inside it, {segments} low-layer segments read"
    if shapes:
        print(f"FAIL  keepout_routing        {detail}, nets {sorted(offenders)[:5]}")
        return 1
    print(f"PASS  keepout_routing        {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
