#!/usr/bin/env python3
"""Writes the map of a level's free spare cells from its DEF, with the clock net of each group's gate."""

import argparse
import csv
import sys

from spare_def import clock_nets, group_of, read_def, spare_use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("map_file")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    spares = [c for c in components if group_of(c) is not None]
    if not spares:
        print(f"spare map: {args.def_file} holds no spare cell")
        return 1

    # Cells that a fix took into logic stay off the map
    used = spare_use(components, nets)
    free = sorted((c for c in spares if c.name not in used), key=lambda c: (group_of(c), c.name))
    clocks = clock_nets(components, nets)
    with open(args.map_file, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "clock_net"])
        for cell in free:
            writer.writerow([group_of(cell), cell.name, cell.cell, f"{cell.x:.3f}", f"{cell.y:.3f}", cell.orient,
                             clocks.get(cell.name, "")])
    print(f"spare map: {len(free)} cells in {len({group_of(c) for c in free})} groups, {args.map_file}")
    print(f"spare map: {len(used)} used cells left off")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"spare map: {error}")
        sys.exit(1)
