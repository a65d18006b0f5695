#!/usr/bin/env python3
"""The abstract holds the outline, every port, both supplies and solid obstructions on M1 to M7 that leave the notch and the pins free."""
import re
import sys
from pathlib import Path

ROUTING = [f"M{n}" for n in range(1, 8)]


def sections(text, keyword):
    return re.findall(rf"^  {keyword} (\S+)\n(.*?)^  END \1", text, re.S | re.M)


def rects(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *map(float, words[1:5])))
    return found


def inside_area(polygon, x0, y0, x1, y1):
    """Area of a box inside a rectilinear polygon, slab by slab."""
    levels = sorted({y for _, y in polygon} | {y0, y1})
    edges = [(a, b) for a, b in zip(polygon, polygon[1:] + polygon[:1]) if a[0] == b[0]]
    area = 0.0
    for low, high in zip(levels, levels[1:]):
        low, high = max(low, y0), min(high, y1)
        if high <= low:
            continue
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            area += max(0.0, min(right, x1) - max(left, x0)) * (high - low)
    return area


def main():
    lef, outline, liberty = (Path(p) for p in sys.argv[1:4])
    text = lef.read_text()
    polygon = [tuple(map(float, line.split())) for line in outline.read_text().split("\n") if line.strip()]
    failures = []

    width = max(x for x, _ in polygon) - min(x for x, _ in polygon)
    height = max(y for _, y in polygon) - min(y for _, y in polygon)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        failures.append(f"size {size.group(0) if size else 'missing'}, outline {width} by {height}")

    pins = dict(sections(text, "PIN"))
    ports = set(re.findall(r'pin\("([^"]+)"\)', liberty.read_text()))
    for port in sorted(ports):
        shapes = rects(pins.get(port, ""))
        if not shapes:
            failures.append(f"pin {port} has no shape")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = pins.get(supply, "")
        if f"USE {use}" not in body or not rects(body):
            failures.append(f"supply pin {supply} missing or without USE {use} and shapes")

    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    blocked = rects(obstruction.group(1)) if obstruction else []
    for layer in ROUTING:
        if not any(shape[0] == layer for shape in blocked):
            failures.append(f"no obstruction on {layer}")

    # solid cover, less at most the pin windows
    outline_area = inside_area(polygon, -1e9, -1e9, 1e9, 1e9)
    for layer in ROUTING:
        covered = sum((x1 - x0) * (y1 - y0) for name, x0, y0, x1, y1 in blocked if name == layer)
        if covered < 0.99 * outline_area:
            failures.append(f"{layer} obstructions cover {covered:.1f} of {outline_area:.1f} um2")

    for port, body in pins.items():
        for layer, x0, y0, x1, y1 in rects(body):
            for name, bx0, by0, bx1, by1 in blocked:
                if name == layer and layer in ROUTING and bx0 < x1 and x0 < bx1 and by0 < y1 and y0 < by1:
                    failures.append(f"pin {port} on {layer} is covered by an obstruction")
                    break

    notch = 0.0
    for layer, x0, y0, x1, y1 in blocked:
        if re.fullmatch(r"M\d+", layer):
            notch += (x1 - x0) * (y1 - y0) - inside_area(polygon, x0, y0, x1, y1)
    if notch > 1e-6:
        failures.append(f"obstructions cover {notch:.1f} um2 outside the outline (notch)")

    print(f"{lef}: {len(pins)} pins, {len(blocked)} obstruction shapes, {len(ports)} ports in the Liberty view")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
