#!/usr/bin/env python3
"""Worst setup endpoints of two runs side by side.

Usage: scripts/setup_compare.py BEFORE.paths AFTER.paths [COUNT]

Both files come from scripts/setup_paths.tcl. The summary gives the slack
percentiles of each run's COUNT worst endpoints (default 200), then the worst
endpoints of the second run with their launch clock, data and capture clock
changes against the first.
"""

import statistics
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit(f"SETUP COMPARE FAIL: {path}:{number}: unparsed line")
            end, slack, start, launch, data, capture = fields[:6]
            try:
                values = [float(slack), float(launch), float(data), float(capture)]
            except ValueError:
                sys.exit(f"SETUP COMPARE FAIL: {path}:{number}: a figure is no number")
            if end not in rows or values[0] < rows[end][0]:
                rows[end] = values + [start, fields[8]]
    if not rows:
        sys.exit(f"SETUP COMPARE FAIL: {path} holds no endpoint")
    return rows


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 200
    before, after = read(sys.argv[1]), read(sys.argv[2])
    worst = {}
    for label, rows in (("before", before), ("after", after)):
        ends = sorted(rows, key=lambda end: rows[end][0])[:count]
        if len(ends) < count:
            sys.exit(f"SETUP COMPARE FAIL: {label} holds {len(ends)} endpoints, fewer than {count}")
        worst[label] = ends
        slacks = [rows[end][0] for end in ends]
        print(f"{label}: worst {slacks[0]:.1f}, 10th {slacks[9]:.1f}, 50th {slacks[49]:.1f}, "
              f"{count}th {slacks[-1]:.1f}, mean {statistics.mean(slacks):.1f} ps")
    shared = set(worst["before"]) & set(worst["after"])
    print(f"endpoints in both lists of {count}: {len(shared)}")
    changes = [after[end][0] - before[end][0] for end in worst["after"] if end in before]
    if changes:
        print(f"slack change of the second run's {count} worst, where the first run has them: "
              f"median {statistics.median(changes):+.1f} ps over {len(changes)} endpoints")
    print("endpoint\tslack\tchange\tlaunch\tdata\tcapture (changes in ps)")
    for end in worst["after"][:20]:
        slack, launch, data, capture = after[end][:4]
        if end in before:
            old = before[end]
            print(f"{end}\t{slack:.1f}\t{slack - old[0]:+.1f}\t{launch - old[1]:+.1f}\t{data - old[2]:+.1f}\t"
                  f"{capture - old[3]:+.1f}")
        else:
            print(f"{end}\t{slack:.1f}\tnot among the first run's paths")


if __name__ == "__main__":
    main()
