#!/usr/bin/env python3
"""Sums the global route's congestion over one window of the layout.

Usage: congestion_window.py REPORT X0 Y0 X1 Y1

REPORT is the router's congestion report, which lists each overflowing gcell edge with its
congestion (usage over capacity) and its box. A gcell counts when its lower left corner lies in the
window (um). A report without a single box fails, as does a line that names a congestion with no
box after it.
"""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path = sys.argv[1]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[2:])
    congestion = None
    boxes = 0
    total = 0
    edges = 0
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                if congestion is not None:
                    sys.exit(f"{path}: a congestion without its box before: {line.strip()}")
                congestion = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                if congestion is None:
                    sys.exit(f"{path}: a box without its congestion: {line.strip()}")
                boxes += 1
                x, y = float(found.group(1)), float(found.group(2))
                if x0 <= x < x1 and y0 <= y < y1:
                    total += congestion
                    edges += 1
                congestion = None
    if not boxes:
        sys.exit(f"{path}: no congested gcell found, so the report is not one that this reads")
    print(f"congestion in x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um: {total} over {edges} "
          f"gcell edges (of {boxes} in the report)")


if __name__ == "__main__":
    main()
