#!/usr/bin/env python3
"""Partition utilization over the core, against the 54% start."""

import argparse
import re
import sys

START = 0.54

# Allowed rise over the start, in points, by stage of the flow. The start is
# the floorplan with its taps once the scan flops are in. Port buffers, the
# tree and repair add to it, and the flow's settings allow 14 points before
# the router runs short of tracks on M1 to M5.
GROWTH = {"start": 0.01, "placed": 0.14}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def read_lefs(paths):
    sizes = {}
    classes = {}
    site_heights = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
                classes[name] = kind.group(1).split() if kind else ["CORE"]
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                site_heights[name] = float(size.group(2))
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes, classes, site_heights


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE line")
    dbu = float(units.group(1))

    # Core: the box of all rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        fail(f"{path}: no ROW lines")
    return dbu, rows, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--stage", choices=sorted(GROWTH), default="start")
    args = parser.parse_args()

    sizes, classes, site_height = read_lefs(args.lefs)
    dbu, rows, text = read_def(args.def_file)

    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in site_height:
            fail(f"row site {site} is in no LEF")
        x, y = int(x) / dbu, int(y) / dbu
        width = int(count_x) * int(step_x) / dbu
        height = max(int(count_y) * int(step_y) / dbu, site_height[site])
        x0, y0 = min(x0, x), min(y0, y)
        x1, y1 = max(x1, x + width), max(y1, y + height)
    core = (x1 - x0) * (y1 - y0)

    # Components by class; fill and decap cells only fill what is left
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{args.def_file}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{args.def_file}: {len(components)} components read, {section.group(1)} declared")
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    count = {"cells": 0, "taps": 0, "macros": 0}
    unknown = set()
    for _, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        kind = classes[master]
        if kind[0] == "BLOCK":
            group = "macros"
        elif "SPACER" in kind or re.match(r"(FILLER|DECAP)", master):
            continue
        elif "WELLTAP" in kind or "ENDCAP" in kind:
            group = "taps"
        else:
            group = "cells"
        area[group] += sizes[master]
        count[group] += 1
    if unknown:
        fail(f"masters in no LEF: {' '.join(sorted(unknown)[:5])}")
    if count["cells"] == 0:
        fail(f"{args.def_file}: no standard cells")

    used = sum(area.values())
    utilization = used / core
    low = START - 0.01
    high = START + GROWTH[args.stage]
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core:.1f} um2")
    for group in ("cells", "taps", "macros"):
        print(f"{group:7s} {count[group]:7d} {area[group]:10.1f} um2")
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict}  utilization {100 * utilization:.1f}% over the core at the {args.stage} stage "
          f"(allowed {100 * low:.0f}% to {100 * high:.0f}%, start {100 * START:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
