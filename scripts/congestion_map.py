#!/usr/bin/env python3
"""Global-route overflow from the router's congestion report, summed over square bins of the die."""
import argparse
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--width", type=float, default=280.0)
    parser.add_argument("--height", type=float, default=188.0)
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    entries = ENTRY.findall(text)
    blocks = text.count("violation type:")
    if blocks != len(entries):
        sys.exit(f"congestion_map: {blocks - len(entries)} of {blocks} entries not parsed")

    bins = collections.Counter()
    by_direction = collections.Counter()
    for direction, overflow, x, y in entries:
        key = (int(float(x) // args.bin), int(float(y) // args.bin))
        bins[key] += int(overflow)
        by_direction[direction] += int(overflow)

    columns = int(args.width // args.bin) + 1
    rows = int(args.height // args.bin) + 1
    print(f"{len(entries)} congested edges, overflow " + ", ".join(f"{k.lower()} {v}" for k, v in sorted(by_direction.items())))
    print("overflow by bin, north at the top; rows and columns labelled by their lower edge in um")
    for row in range(rows - 1, -1, -1):
        print(f"{row * args.bin:6.0f} " + " ".join(f"{bins[(column, row)]:5d}" for column in range(columns)))
    print("       " + " ".join(f"{column * args.bin:5.0f}" for column in range(columns)))


if __name__ == "__main__":
    main()
