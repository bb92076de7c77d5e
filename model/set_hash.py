#!/usr/bin/env python3
"""Exhaustive check of the node cache's per-height set constants."""

import argparse
import random
import sys

import numpy as np

HEIGHT_CONSTANTS = [0, 17, 8, 32, 4, 11, 57, 60]
WAYS = 4
LEAF_BITS = 20

leaves = np.arange(1 << LEAF_BITS, dtype=np.uint32)
low_index = np.stack([(leaves >> (3 * height)) & 63 for height in range(8)]).astype(np.uint8)


def crowding(table, depth):
    """Largest number of one path's nodes in one set, and how many leaves reach it."""
    count = min(8 ** (depth - 1), 1 << LEAF_BITS)
    sets = low_index[:depth, :count] ^ np.array(table[:depth], dtype=np.uint8)[:, None]
    same = np.zeros((depth, count), dtype=np.uint8)
    for first in range(depth):
        for second in range(depth):
            same[first] += sets[first] == sets[second]
    worst = same.max(axis=0)
    return int(worst.max()), int((worst == worst.max()).sum())


def score(table):
    deep = crowding(table, 8)
    seven = crowding(table, 7)
    shallow = sum(max(0, crowding(table, depth)[0] - 3) for depth in range(1, 7))
    return (deep[0], shallow, seven[0], deep[1] + seven[1])


def search(seed, restarts):
    # Entry 0 stays 0 because a constant XORed into every height moves no collision.
    random.seed(seed)
    best = None
    for _ in range(restarts):
        table = [0] + [random.randrange(64) for _ in range(7)]
        current = score(table)
        improved = True
        while improved:
            improved = False
            for height in range(1, 8):
                for value in range(64):
                    trial = table[:]
                    trial[height] = value
                    trial_score = score(trial)
                    if trial_score < current:
                        table, current, improved = trial, trial_score, True
        if best is None or current < best[1]:
            best = (table, current)
    return best[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="eight constants, height 0 first, comma separated")
    parser.add_argument("--search", type=int, metavar="RESTARTS", help="hill-climb from random tables")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    table = HEIGHT_CONSTANTS
    if arguments.table:
        table = [int(value, 0) for value in arguments.table.split(",")]
    if arguments.search:
        table = search(arguments.seed, arguments.search)
    if len(table) != 8 or any(value < 0 or value > 63 for value in table):
        print("table must hold eight values 0..63")
        return 2

    print("table", ",".join(str(value) for value in table))
    print("depth  most_in_one_set  leaves_at_most")
    for depth in range(1, 9):
        most, leaves_at_most = crowding(table, depth)
        print(f"{depth:5d}  {most:15d}  {leaves_at_most:14d}")

    most = crowding(table, 8)[0]
    packed = ", ".join(f"6'd{table[height]}" for height in reversed(range(8)))
    print(f"localparam [47:0] SET_HEIGHT_HASH = {{{packed}}};")
    print("maximum", most)
    if most > WAYS:
        print(f"FAIL: a path puts {most} nodes in one set and only {WAYS} ways exist")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
