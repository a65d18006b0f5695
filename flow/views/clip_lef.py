#!/usr/bin/env python3
"""Clips the obstructions of an abstract to the die polygon, in place."""
import re
import sys
from pathlib import Path


def pieces(polygon, x0, y0, x1, y1):
    levels = sorted({y for _, y in polygon} | {y0, y1})
    edges = [(a, b) for a, b in zip(polygon, polygon[1:] + polygon[:1]) if a[0] == b[0]]
    for low, high in zip(levels, levels[1:]):
        low, high = max(low, y0), min(high, y1)
        if high <= low:
            continue
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            left, right = max(left, x0), min(right, x1)
            if right > left:
                yield left, low, right, high


def main():
    lef, outline = Path(sys.argv[1]), Path(sys.argv[2])
    polygon = [tuple(map(float, line.split())) for line in outline.read_text().splitlines() if line.strip()]
    if polygon[0] == polygon[-1]:
        polygon.pop()
    lines = []
    in_obstruction = False
    for line in lef.read_text().splitlines():
        if line == "  OBS":
            in_obstruction = True
        elif line == "  END":
            in_obstruction = False
        found = re.match(r"^(\s+)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$", line)
        if in_obstruction and found:
            indent = found.group(1)
            for piece in pieces(polygon, *map(float, found.groups()[1:])):
                lines.append(f"{indent}RECT  {' '.join(f'{v:g}' for v in piece)} ;")
            continue
        lines.append(line)
    lef.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
