#!/usr/bin/env python3
"""Holds a level's spare cell groups to their rules, from its DEF."""

import argparse
import re
import sys

from spare_def import group_of, is_logic, is_register, read_def, spare_use

# What every group must hold, as a pattern of the cell and the least count
MIX = [
    ("scan flop", r"^SDFH", 2),
    ("clock gate", r"^ICG", 1),
    ("inverter", r"^INV", 1),
    ("buffer", r"^BUF", 1),
    ("two-input NAND", r"^NAND2x", 1),
    ("two-input NOR", r"^NOR2x", 1),
    ("AOI", r"^AOI", 1),
    ("OAI", r"^OAI", 1),
    ("XOR", r"^X(N)?OR2", 1),
    ("multiplexer or AO22", r"^(AO22|MUX|MX)", 1),
    ("tie-high", r"^TIEHI", 1),
    ("tie-low", r"^TIELO", 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--radius", type=float, required=True,
                        help="largest Manhattan distance in um from a register to a group's centre")
    parser.add_argument("--share", type=float, nargs=2, default=[1.0, 2.0], metavar=("LEAST", "MOST"),
                        help="spares as a percentage of the placed cells")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    used = spare_use(components, nets)
    registers = [c for c in components if is_register(c, used)]
    groups = {}
    for component in components:
        group = group_of(component)
        if group is not None:
            groups.setdefault(group, []).append(component)
    free = {group: [c for c in cells if c.name not in used] for group, cells in groups.items()}
    placed = sum(1 for c in components if is_logic(c))
    spares = sum(len(cells) for cells in free.values())

    failures = []
    if not registers:
        failures.append("the DEF holds no register")
    if not groups:
        failures.append("the DEF holds no spare group")

    # Mix as built, then as left free
    depleted = {}
    for group, cells in sorted(groups.items()):
        short = []
        for label, pattern, least in MIX:
            found = sum(1 for c in cells if re.match(pattern, c.cell))
            if found < least:
                failures.append(f"group {group}: {found} {label} cells, at least {least} needed")
            left = sum(1 for c in free[group] if re.match(pattern, c.cell))
            if left < least:
                short.append(f"{left} {label}")
        if short:
            depleted[group] = short
    counted = {group: cells for group, cells in free.items() if group not in depleted}
    if groups and not counted:
        failures.append("every group is depleted")

    # Radius, from the free cells of the groups that still hold the mix
    centres = {group: (sum(c.x for c in cells) / len(cells), sum(c.y for c in cells) / len(cells))
               for group, cells in counted.items()}
    worst = (0.0, None, None)
    far = []
    for register in registers:
        if not centres:
            break
        distance, group = min((abs(register.x - x) + abs(register.y - y), group)
                              for group, (x, y) in centres.items())
        if distance > worst[0]:
            worst = (distance, register.name, group)
        if distance > args.radius:
            far.append((distance, register.name, group))
    for distance, name, group in sorted(far, reverse=True)[:10]:
        failures.append(f"register {name}: nearest group {group} is {distance:.1f} um away")
    if len(far) > 10:
        failures.append(f"{len(far) - 10} more registers have no group within {args.radius:g} um")

    share = 100.0 * spares / placed if placed else 0.0
    if not args.share[0] <= share <= args.share[1]:
        failures.append(f"spares are {share:.2f}% of the placed cells, not {args.share[0]:g} to {args.share[1]:g}%")

    print(f"spares: {len(counted)} groups, {spares} cells, {share:.2f}% of {placed} placed cells")
    if worst[1]:
        print(f"spares: {len(registers)} registers, the farthest {worst[0]:.1f} um from group {worst[2]} "
              f"({worst[1]}), limit {args.radius:g} um")
    print(f"spares: {len(used)} cells used, {len(depleted)} of {len(groups)} groups depleted")
    by_name = {c.name: c for c in components}
    for name in sorted(used, key=lambda name: (group_of(by_name[name]), name)):
        print(f"spares: used in group {group_of(by_name[name])}: {name} {by_name[name].cell}, {used[name]}")
    for group, short in sorted(depleted.items()):
        print(f"spares: group {group} depleted, {', '.join(short)} cells left free")
    if far:
        print(f"spares: {len(far)} registers beyond {args.radius:g} um of every group that holds the mix")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
