"""Wire ends that the router cut square where one of its tiles ended, in a
routed database, and those of them that lie on a pin of their own net and on
a tile edge of the ECO's routing passes (flow/eco_route.tcl). A held wire cut
on such an edge stops the ECO's detailed route with DRT-1231 when the pin has
no access point on the cut's side (run record "Held pin without access point
in the routed ECO").

usage: openroad -exit -no_init -python scripts/held_split_ends.py DB [TILE] [OFFSETS]
TILE is the ECO's tile in gcells (21) and OFFSETS its passes' offsets (0,-10).
An unreadable database, one without routed wires or gcell grid, or a pin's
cell in an orientation other than R0, MX, MY and R180 fails (exit 1)."""
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"FAIL held_split_ends: {message}")
    sys.exit(1)


def pieces(wire):
    """Straight runs of a wire as (layer, points), each point [x, y, ext]
    with ext None when the wire gives the default extension."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    places = {}
    runs = []
    layer = None
    last = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            runs.append((layer, []))
            if op != odb.dbWireDecoder.PATH:
                start = places.get(decoder.getJunctionValue())
                if start is not None:
                    runs[-1][1].append([start[0], start[1], None])
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()[:3]
            last = (x, y)
            places[decoder.getJunctionId()] = last
            runs[-1][1].append([x, y, ext])
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            places[decoder.getJunctionId()] = last
            bottom = via.getBottomLayer().getName()
            layer = via.getTopLayer().getName() if layer == bottom else bottom
            runs.append((layer, [[last[0], last[1], None]]))
        op = decoder.next()
    return runs


def direction(points, index):
    """'h' or 'v' for the run through points[index], None for a lone point."""
    other = points[index - 1] if index > 0 else (points[1] if len(points) > 1 else None)
    if other is None:
        return None
    return "v" if other[0] == points[index][0] else "h"


def pin_shapes(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    box = inst.getBBox()
    x0, y0 = box.xMin(), box.yMin()
    orient = inst.getOrient()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None:
                continue
            left, bottom, right, top = geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()
            if orient == "R0":
                rect = (x0 + left, y0 + bottom, x0 + right, y0 + top)
            elif orient == "MX":
                rect = (x0 + left, y0 + height - top, x0 + right, y0 + height - bottom)
            elif orient == "MY":
                rect = (x0 + width - right, y0 + bottom, x0 + width - left, y0 + top)
            elif orient == "R180":
                rect = (x0 + width - right, y0 + height - top, x0 + width - left, y0 + height - bottom)
            else:
                fail(f"{inst.getName()} has orientation {orient}")
            shapes.append((layer.getName(), rect))
    return shapes


def main():
    if len(sys.argv) < 2:
        fail("no database given")
    tile = int(sys.argv[2]) if len(sys.argv) > 2 else 21
    offsets = [int(value) for value in (sys.argv[3] if len(sys.argv) > 3 else "0,-10").split(",")]
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    if block is None:
        fail(f"no block in {sys.argv[1]}")
    grid = block.getGCellGrid()
    if grid is None:
        fail(f"no gcell grid in {sys.argv[1]}")
    lines_x = list(grid.getGridX())
    lines_y = list(grid.getGridY())
    if len(lines_x) < 2 or len(lines_y) < 2:
        fail("no gcell grid")

    # tile edges of each pass, as gcell lines
    edges = {}
    for number, offset in enumerate(offsets, 1):
        xs = {lines_x[index] for index in range(len(lines_x)) if (index - offset) % tile == 0}
        ys = {lines_y[index] for index in range(len(lines_y)) if (index - offset) % tile == 0}
        edges[number] = (xs, ys)

    all_x = set(lines_x)
    all_y = set(lines_y)
    counts = {"wires": 0, "cut": 0, "gcell": 0, "corner": 0, "on pin": 0, "on pin and edge": 0}
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        counts["wires"] += 1
        runs = pieces(net.getWire())
        where = {}
        for number, (layer, points) in enumerate(runs):
            for index, point in enumerate(points):
                where.setdefault((layer, point[0], point[1]), []).append((number, index))
        shapes = None
        for number, (layer, points) in enumerate(runs):
            if len(points) < 2:
                continue
            for index in (0, len(points) - 1):
                x, y, ext = points[index]
                if ext != 0:
                    continue
                others = [(run, spot) for run, spot in where[(layer, x, y)] if run != number]
                if not others:
                    continue
                counts["cut"] += 1
                if x in all_x or y in all_y:
                    counts["gcell"] += 1
                own = direction(points, index)
                if any(direction(runs[run][1], spot) not in (own, None) for run, spot in others):
                    counts["corner"] += 1
                if shapes is None:
                    shapes = [(iterm, pin_shapes(iterm)) for iterm in net.getITerms()]
                for iterm, rects in shapes:
                    if not any(name == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                               for name, rect in rects):
                        continue
                    counts["on pin"] += 1
                    passes = [str(pass_number) for pass_number, (xs, ys) in edges.items()
                              if x in xs or y in ys]
                    if passes:
                        counts["on pin and edge"] += 1
                        found.append((net, iterm, layer, x, y, passes))

    if counts["wires"] == 0:
        fail(f"no routed wire in {sys.argv[1]}")
    print(f"{counts['wires']} wires, {counts['cut']} square cut ends shared with another piece "
          f"({counts['gcell']} on a gcell line, {counts['corner']} at a corner), "
          f"{counts['on pin']} of them on a pin of their net, "
          f"{counts['on pin and edge']} also on a tile edge of the ECO's passes "
          f"(tile {tile} gcells, offsets {','.join(map(str, offsets))})")
    for net, iterm, layer, x, y, passes in found:
        inst = iterm.getInst()
        box = inst.getBBox()
        preferred = [f"{ap.getLayer().getName()} ({box.xMin() + ap.getPoint()[0]}, {box.yMin() + ap.getPoint()[1]})"
                     for ap in iterm.getPrefAccessPoints()]
        print(f"{net.getName()} {inst.getName()}/{iterm.getMTerm().getName()} "
              f"({inst.getMaster().getName()} {inst.getOrient()}): cut end {layer} ({x}, {y}) "
              f"on a tile edge of pass {','.join(passes)}, preferred access point "
              f"{', '.join(preferred) or 'none'}")


main()
