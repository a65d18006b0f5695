#!/usr/bin/env python3
"""Rewrites the obstructions of an abstract in place: M1 to M7 solid over the die polygon, less a window at each pin."""
import re
import sys
from pathlib import Path

SOLID = {f"M{n}" for n in range(1, 8)}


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


def subtract(boxes, hole):
    hx0, hy0, hx1, hy1 = hole
    result = []
    for x0, y0, x1, y1 in boxes:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            result.append((x0, y0, x1, y1))
            continue
        if hy0 > y0:
            result.append((x0, y0, x1, hy0))
        if hy1 < y1:
            result.append((x0, hy1, x1, y1))
        middle0, middle1 = max(y0, hy0), min(y1, hy1)
        if hx0 > x0:
            result.append((x0, middle0, hx0, middle1))
        if hx1 < x1:
            result.append((hx1, middle0, x1, middle1))
    return result


def main():
    lef, outline, pitch_file = (Path(p) for p in sys.argv[1:4])
    polygon = [tuple(map(float, line.split())) for line in outline.read_text().splitlines() if line.strip()]
    if polygon[0] == polygon[-1]:
        polygon.pop()
    text = lef.read_text()
    pitch = {line.split()[0]: float(line.split()[1]) for line in pitch_file.read_text().splitlines() if line.strip()}
    if not SOLID <= set(pitch):
        sys.exit(f"no pitch in {pitch_file} for {sorted(SOLID - set(pitch))}")

    # A pin keeps one pitch clear on each side and past its inner end, so
    # that the router can reach it from the edge.
    windows = {layer: [] for layer in SOLID}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in SOLID:
                x0, y0, x1, y1 = map(float, words[1:5])
                margin = pitch[layer]
                windows[layer].append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))

    solid = {}
    box = (min(x for x, _ in polygon), min(y for _, y in polygon), max(x for x, _ in polygon), max(y for _, y in polygon))
    for layer in sorted(SOLID, key=lambda name: int(name[1:])):
        boxes = list(pieces(polygon, *box))
        for window in windows[layer]:
            boxes = subtract(boxes, window)
        solid[layer] = boxes

    lines = []
    in_obstruction = False
    layer = None
    for line in text.splitlines():
        if line == "  OBS":
            in_obstruction = True
            lines.append(line)
            for name, boxes in solid.items():
                lines.append(f"    LAYER {name} ;")
                for shape in boxes:
                    lines.append(f"      RECT  {' '.join(f'{round(v, 4):g}' for v in shape)} ;")
            continue
        if line == "  END":
            in_obstruction = False
        if in_obstruction:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                if layer not in SOLID:
                    lines.append(line)
                continue
            found = re.match(r"^(\s+)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$", line)
            if found:
                if layer not in SOLID:
                    for piece in pieces(polygon, *map(float, found.groups()[1:])):
                        lines.append(f"{found.group(1)}RECT  {' '.join(f'{v:g}' for v in piece)} ;")
                continue
        lines.append(line)
    lef.write_text("\n".join(lines) + "\n")
    print(f"{lef}: " + ", ".join(f"{name} {len(boxes)}" for name, boxes in solid.items()) + " obstruction shapes")


if __name__ == "__main__":
    sys.exit(main())
