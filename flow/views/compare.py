#!/usr/bin/env python3
"""Port arcs of each Liberty view beside the block's own paths in the same mode and corner."""
import argparse
import re
import sys
from pathlib import Path

# set_load of the mode constraints, in fF
LOAD = 5.0

# Paths that the mode constraints remove. Any other figure that is missing fails.
NO_PATH = {
    ("func", "scan_in[0]"): "held at 0 by case analysis",
    ("capture", "scan_in[0]"): "held at 0 by case analysis",
    ("func", "scan_en"): "held at 0 by case analysis",
    ("capture", "scan_en"): "held at 0 by case analysis",
    ("func", "scan_out[0]", "max"): "false path for setup",
    ("capture", "scan_out[0]", "max"): "false path for setup from core_clk and cap_clk",
}


def lib_pin(text, port):
    start = text.find(f'pin("{port}")')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    return None


def lib_arcs(pin):
    arcs = {}
    for block in pin.split("timing()")[1:]:
        clock = re.search(r'related_pin : "(\w+)"', block).group(1)
        kind = re.search(r"timing_type : (\w+)", block).group(1)
        if kind in ("setup_rising", "hold_rising"):
            values = [float(v) for v in re.findall(r'values\("([-\d.]+)"\)', block)]
            key = "setup" if kind == "setup_rising" else "hold"
        elif kind == "rising_edge":
            values = []
            for table in ("cell_rise", "cell_fall"):
                found = re.search(table + r'\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', block)
                if found:
                    loads = [float(v) for v in found.group(1).split(",")]
                    delays = [float(v) for v in found.group(2).split(",")]
                    values.append(interpolate(loads, delays, LOAD))
            key = "delay"
        else:
            continue
        if values:
            arcs[(key, clock)] = max(values)
    return arcs


def interpolate(xs, ys, x):
    for index in range(len(xs) - 1):
        if xs[index] <= x <= xs[index + 1] or index == len(xs) - 2:
            share = (x - xs[index]) / (xs[index + 1] - xs[index])
            return ys[index] + share * (ys[index + 1] - ys[index])
    raise ValueError("table too short")


def block_path(report):
    """Edge, source latency, external delay, arrival and capture clock of one path report."""
    text = report.read_text()
    if "No paths found" in text or "Startpoint" not in text:
        return None
    lines = text.splitlines()
    path = {"sram": "fakeram" in text}
    edges = [float(l.split()[1]) for l in lines if re.search(r"clock \S+ \((rise|fall) edge\)", l)]
    sources = [float(l.split()[0]) for l in lines if l.strip().endswith("clock source latency")]
    path["clock"] = re.search(r"clocked by (\w+)\)", text).group(1)
    path["arrival"] = next(float(l.split()[0]) for l in lines if l.strip().endswith("data arrival time"))
    path["launch"] = edges[0] + sources[0]
    external = [float(l.split()[1]) for l in lines if "input external delay" in l]
    path["external"] = external[0] if external else None
    for index, line in enumerate(lines):
        if "clock uncertainty" in line:
            path["capture_pin"] = float(lines[index - 1].split()[1]) - edges[1] - sources[1]
        found = re.search(r"^\s*([-\d.]+)\s+[-\d.]+\s+library (setup|hold) time", line)
        if found:
            path["margin"] = float(found.group(1))
    return path


def block_figure(kind, path):
    if kind == "delay":
        return path["arrival"] - path["launch"]
    data = path["arrival"] - path["external"]
    if kind == "setup":
        return data - path["capture_pin"] - path["margin"]
    return path["capture_pin"] - data + path["margin"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="build/closure/views")
    parser.add_argument("--views", nargs="+", required=True, help="view names, barite_srch_MODE_CORNER")
    parser.add_argument("--ports", nargs="+", required=True)
    arguments = parser.parse_args()

    missing = 0
    print(f"{'view':24} {'port':14} {'arc':6} {'clock':9} {'liberty':>9} {'block':>9} {'diff':>7}")
    for view in arguments.views:
        mode = view.split("_")[-2]
        library = arguments.folder / f"{view}.lib"
        if not library.exists():
            print(f"FAIL {view}: no Liberty view")
            missing += 1
            continue
        text = library.read_text()
        for port in arguments.ports:
            stem = port.replace("[", "_").replace("]", "")
            pin = lib_pin(text, port)
            arcs = lib_arcs(pin) if pin else {}
            if pin is None:
                print(f"FAIL {view} {port}: no pin in the Liberty view")
                missing += 1
                continue
            kinds = ("delay",) if "direction : output" in pin else ("setup", "hold")
            for kind in kinds:
                delay = "min" if kind == "hold" else "max"
                reason = NO_PATH.get((mode, port)) or NO_PATH.get((mode, port, delay))
                report = arguments.folder / "compare" / view / f"{stem}.{delay}.rpt"
                path = block_path(report) if report.exists() else None
                liberty = None
                if path:
                    liberty = arcs.get((kind, path["clock"]))
                if reason and path is None and not arcs:
                    print(f"{view:24} {port:14} {kind:6} {'-':9} {'-':>9} {'-':>9} {'':>7}  {reason}")
                    continue
                if path is None or liberty is None:
                    what = "block path" if path is None else f"Liberty {kind} arc on {path['clock']}"
                    if reason and path is None:
                        print(f"{view:24} {port:14} {kind:6} {'-':9} {'-':>9} {'-':>9} {'':>7}  {reason}")
                        continue
                    print(f"FAIL {view} {port} {kind}: no {what}")
                    missing += 1
                    continue
                block = block_figure(kind, path)
                note = "estimate (SRAM)" if path["sram"] else ""
                print(f"{view:24} {port:14} {kind:6} {path['clock']:9} {liberty:9.1f} {block:9.1f} {liberty - block:7.1f}  {note}")
    if missing:
        print(f"FAIL {missing} figures missing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
