#!/usr/bin/env python3
"""Print the [power] sources of the top's sign-off configuration: the chip's bump sites on M9.

The bumps stand on a 43.2 um array, supply and ground alternating like a chessboard, so that each
rail has a bump every 61 um along the diagonals. The block sits on the chip with the array's rows
at multiples of 43.2 um from its south edge and its columns from the first supply strap. Each bump
is centred on the M9 strap of its own net nearest to its site, and its 16 um pad joins every strap
of that net under it at three points, 6 um apart.

Usage: bump_sites.py FLOORPLAN.def > sources.toml
"""
import re
import sys

PITCH = 43.2
PAD_POINTS = (-6.0, 0.0, 6.0)
PAD_HALF = 8.0


def stripes(text, net, units):
    start = text.index("SPECIALNETS")
    block = text[start:text.index("END SPECIALNETS")]
    body = block[block.index("- " + net + " "):]
    body = body[:body.index(";")]
    found = []
    for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        if x2 not in ("*", x1):
            raise SystemExit(f"{net}: an M9 stripe that is not upright at x {x1}")
        y2 = y1 if y2 == "*" else y2
        low, high = sorted((int(y1), int(y2)))
        found.append((int(x1) / units, low / units, high / units))
    if not found:
        raise SystemExit(f"{net}: no M9 stripes in the DEF")
    return found


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {"VDD": stripes(text, "VDD", units), "VSS": stripes(text, "VSS", units)}
    first = min(x for x, _, _ in nets["VDD"])
    width = max(x for x, _, _ in nets["VDD"] + nets["VSS"])
    points = {"VDD": [], "VSS": []}
    for column in range(int((width - first) / PITCH) + 1):
        site = first + column * PITCH
        for row in range(1, 8):
            y = round(row * PITCH, 3)
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            # the straps of the bump's own net that reach its row
            below = sorted({sx for sx, low, high in nets[net] if low <= y <= high})
            if not below:
                continue
            centre = min(below, key=lambda sx: abs(sx - site))
            if abs(centre - site) > PITCH / 4:
                continue
            for x in below:
                if abs(x - centre) > PAD_HALF:
                    continue
                spans = [(low, high) for sx, low, high in nets[net] if sx == x]
                for offset in PAD_POINTS:
                    if any(low <= y + offset <= high for low, high in spans):
                        points[net].append((x, round(y + offset, 3)))
    for net in ("VDD", "VSS"):
        rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
