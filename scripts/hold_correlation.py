#!/usr/bin/env python3
"""Hold slack at global route against extracted hold slack, by endpoint class.

Usage: scripts/hold_correlation.py GLOBAL_ROUTE.tsv EXTRACTED.tsv [WINDOW_PS]

Both files come from scripts/hold_classes.tcl on the same run. The loss of an
endpoint is its global-route slack minus its extracted slack, so a positive
loss means the global-route estimate was optimistic. Only endpoints whose
extracted slack lies below WINDOW_PS (default 30) count, since those are the
ones the repair margin must carry.
"""

import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"HOLD CORRELATION FAIL: {path}:{number}: unparsed line")
            klass, slack, end, _start = fields
            try:
                rows[end] = (klass, float(slack))
            except ValueError:
                sys.exit(f"HOLD CORRELATION FAIL: {path}:{number}: slack '{slack}' is no number")
    if not rows:
        sys.exit(f"HOLD CORRELATION FAIL: {path} holds no endpoint")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    routed = read(sys.argv[1])
    extracted = read(sys.argv[2])
    window = float(sys.argv[3]) if len(sys.argv) == 4 else 30.0

    common = routed.keys() & extracted.keys()
    if not common:
        sys.exit("HOLD CORRELATION FAIL: the two files share no endpoint")
    losses = {}
    for end in common:
        klass, early = routed[end]
        late = extracted[end][1]
        if late < window:
            losses.setdefault(klass, []).append(early - late)

    print(f"{len(common)} endpoints in both, {len(routed) - len(common)} only at global route, "
          f"{len(extracted) - len(common)} only extracted; extracted slack below {window:g} ps counted")
    print(f"{'class':14} {'endpoints':>9} {'median':>8} {'p95':>8} {'max':>8}  loss in ps")
    for klass in sorted(losses):
        values = losses[klass]
        print(f"{klass:14} {len(values):9d} {percentile(values, 0.5):8.2f} {percentile(values, 0.95):8.2f} "
              f"{max(values):8.2f}")


if __name__ == "__main__":
    main()
