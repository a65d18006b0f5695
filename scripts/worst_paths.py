#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from the path reports
that a sign-off run leaves in its timing folder (timing/MODE/CORNER/setup.rpt
and hold.rpt). Prints, for each, the start, the end, the slack in ps and the
path's launch, last cells and capture lines, for the run records in runs/.

usage: worst_paths.py SIGNOFF_OUT [--modes func,shift,capture] [--corners SS,FF] [--lines N]
A missing report or a report with no path fails (exit 1)."""
import argparse
import os
import re
import sys


def paths(text):
    """Split a report_checks text into path blocks."""
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.lstrip().startswith("Startpoint:"):
            continue
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            raise ValueError("a path without a slack line")
        yield float(match.group(1)), block.strip()


def summary(block, lines):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    body = block.splitlines()
    try:
        arrival = next(i for i, line in enumerate(body) if "data arrival time" in line)
    except StopIteration:
        raise ValueError("a path without a data arrival line")
    table = [line for line in body[:arrival] if re.match(r"^\s+[0-9-]", line) and ("/" in line or "clock" in line)]
    keep = table[: 2] + (["   ..."] if len(table) > lines + 2 else []) + table[max(2, len(table) - lines):]
    return start, end, keep


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--lines", type=int, default=3)
    args = parser.parse_args()
    failed = False
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            for kind in ("setup", "hold"):
                report = os.path.join(args.out, "timing", mode, corner, kind + ".rpt")
                try:
                    with open(report) as handle:
                        found = list(paths(handle.read()))
                    if not found:
                        raise ValueError("no path")
                    slack, block = min(found, key=lambda item: item[0])
                    start, end, keep = summary(block, args.lines)
                except (OSError, ValueError, AttributeError) as error:
                    print(f"{kind} {mode} {corner}: FAIL ({report}: {error})")
                    failed = True
                    continue
                print(f"{kind} {mode} {corner}: {slack * 1000:+.1f} ps, {start} to {end}")
                for line in keep:
                    print("    " + line.rstrip())
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
