#!/usr/bin/env python3
"""Writes the spare cell map of a level from its DEF, with the clock net of each group's gate."""

import argparse
import csv
import sys

from spare_def import clock_nets, group_of, read_components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("map_file")
    args = parser.parse_args()

    spares = [c for c in read_components(args.def_file) if group_of(c) is not None]
    if not spares:
        print(f"spare map: {args.def_file} holds no spare cell")
        return 1
    spares.sort(key=lambda c: (group_of(c), c.name))
    clocks = clock_nets(args.def_file)
    with open(args.map_file, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "clock_net"])
        for cell in spares:
            writer.writerow([group_of(cell), cell.name, cell.cell, f"{cell.x:.3f}", f"{cell.y:.3f}", cell.orient,
                             clocks.get(cell.name, "")])
    print(f"spare map: {len(spares)} cells in {len({group_of(c) for c in spares})} groups, {args.map_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"spare map: {error}")
        sys.exit(1)
