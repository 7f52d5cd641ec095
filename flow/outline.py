#!/usr/bin/env python3
"""Tile outline from the synthesized netlist, for the top's tile slots."""

import argparse
import gzip
import math
import re
import sys
from collections import Counter

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# Fixed parts of the top's floorplan (um): the channel between the tile rows
# with the south and north margins, and the west strip, east strip and the four
# channels between the five slots of a row.
TOP_MARGINS = 12 + 8 + 20
TOP_STRIPS = 26 + 33 + 4 * 12

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")


def liberty_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_masters(path, top):
    masters = Counter()
    module = None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if found:
                module = found.group(1)
                continue
            if module != top:
                continue
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[found.group(1)] += 1
    return masters


def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--utilization", type=float, default=0.60)
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    masters = netlist_masters(args.netlist, args.top)
    if not masters:
        sys.exit(f"outline: no cells of {args.top} in {args.netlist}")

    # Every flop is counted at the area of its scan twin
    cell_area = 0.0
    for master, count in masters.items():
        twin = SCAN_TWIN.match(master)
        name = f"SDFHx{twin.group(1)}_{twin.group(2)}" if twin else master
        if name not in areas:
            sys.exit(f"outline: no Liberty area for {name}")
        cell_area += count * areas[name]

    # The core holds the scan netlist at the target utilization. With tile
    # width a and height b the top is H = 2b + 40 um high and W = 107 + 5a =
    # 1.5 H wide, so 5a = 3b - 47, and with a b = A the height solves
    # 3b^2 - 47b - 5A = 0.
    core_area = cell_area / args.utilization
    offset = TOP_STRIPS - 1.5 * TOP_MARGINS
    height = (offset + math.sqrt(offset ** 2 + 60 * core_area)) / 6
    width = (3 * height - offset) / 5
    height = snap(height, ROW_HEIGHT)
    width = snap(width, SITE_WIDTH)

    top_height = 2 * height + TOP_MARGINS
    top_width = TOP_STRIPS + 5 * width
    utilization = cell_area / (width * height)
    with open(args.output, "w") as out:
        out.write(f"# {sum(masters.values())} cells, {cell_area:.1f} um2 with scan flops, "
                  f"{100 * utilization:.1f}% of the core\n")
        out.write(f"# top {top_width:.1f} x {top_height:.1f} um, aspect {top_width / top_height:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
    print(f"outline: {width:.3f} x {height:.3f} um, {100 * utilization:.1f}% utilization, "
          f"top {top_width:.1f} x {top_height:.1f} um")


if __name__ == "__main__":
    main()
