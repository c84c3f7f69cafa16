#!/usr/bin/env python3
"""Detailed-router markers by rule, layer and region.

Usage: scripts/drc_markers.py REPORT [REPORT ...]

Reads the router's DRC reports (violation type, srcs, bbox on a layer) and
counts the markers by rule and layer, by floorplan region, and in the ten
busiest 10 um tiles. The regions follow the floorplan of the specification:
the SRAM row along the north edge (its lowest 42 um band of the core top),
the pass-through band along the south edge (30 um), and the rest of the core.
A report with a line that is not understood fails the run.
"""

import collections
import re
import sys

CORE_BOTTOM = 1.08
CORE_TOP = 1.08 + 133.92
SRAM_ROW = 42.0
SOUTH_BAND = 30.0
TILE = 10.0

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs:")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")


def region(y):
    if y > CORE_TOP - SRAM_ROW:
        return "SRAM row (north 42 um)"
    if y < CORE_BOTTOM + SOUTH_BAND:
        return "pass-through band (south 30 um)"
    return "core between them"


def read(path):
    markers = []
    rule = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                rule = match.group(1)
                continue
            if SOURCES.match(line):
                continue
            match = BOX.match(line)
            if match and rule is not None:
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                markers.append((rule, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                rule = None
                continue
            sys.exit(f"{path}:{number}: line not understood: {line!r}")
    return markers


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_markers.py REPORT [REPORT ...]")
    for path in sys.argv[1:]:
        markers = read(path)
        print(f"{path}: {len(markers)} markers")
        by_rule = collections.Counter((rule, layer) for rule, layer, _, _ in markers)
        for (rule, layer), count in by_rule.most_common(12):
            print(f"  {count:7d}  {rule} on {layer}")
        by_region = collections.Counter(region(y) for _, _, _, y in markers)
        for name, count in by_region.most_common():
            print(f"  {count:7d}  {name}")
        tiles = collections.Counter((int(x // TILE), int(y // TILE)) for _, _, x, y in markers)
        print("  busiest 10 um tiles (x, y of the lower-left corner in um):")
        for (column, row), count in tiles.most_common(10):
            print(f"  {count:7d}  ({column * TILE:.0f}, {row * TILE:.0f})")


if __name__ == "__main__":
    main()
