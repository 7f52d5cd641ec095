#!/usr/bin/env python3
"""Wire length by layer of chosen nets of a routed DEF, and the nets whose
routes differ between two DEFs of the same design."""

import argparse
import re
import sys


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M)
    if not start:
        raise SystemExit(f"net routes: no NETS section in {path}")
    end = text.index("END NETS", start.end())
    nets = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        nets[name] = statement
    return nets, units


def wire_length(statement, units):
    lengths = {}
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        if "RECT" in segment or len(points) < 2:
            continue
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            distance = abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            lengths[layer] = lengths.get(layer, 0) + distance / units
            previous = current
    return lengths


def routes(statement):
    """The set of a net's wire and via shapes. The router can write a patch
    shape of a held net a second time, which is the same metal."""
    index = statement.find("+ ROUTED")
    if index < 0:
        return frozenset()
    return frozenset(" ".join(segment.split())
                     for segment in re.split(r"\+ ROUTED|\bNEW\b", statement[index:]) if segment.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--before", help="DEF of the start, to list the nets whose routes changed")
    parser.add_argument("--nets", nargs="*", default=[], help="net names, or a file of them with @")
    args = parser.parse_args()

    nets, units = read_nets(args.def_file)
    previous, previous_units = read_nets(args.before) if args.before else ({}, units)
    names = []
    for name in args.nets:
        if name.startswith("@"):
            with open(name[1:]) as handle:
                names += handle.read().split()
        else:
            names.append(name)
    missing = [name for name in names if name not in nets]
    if missing:
        print(f"net routes: FAIL, not in {args.def_file}: {' '.join(missing)}")
        return 1
    print(f"{'net':<24} {'before (um)':>11} {'length (um)':>11}  layers")
    for name in names:
        lengths = wire_length(nets[name], units)
        total = sum(lengths.values())
        before = f"{sum(wire_length(previous[name], previous_units).values()):11.1f}" if name in previous else f"{'new':>11}"
        layers = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()) if length > 0)
        rule = " (spacing rule)" if "NONDEFAULTRULE" in nets[name] else ""
        print(f"{name:<24} {before} {total:11.1f}  {layers}{rule}")

    if args.before:
        new = sorted(set(nets) - set(previous))
        gone = sorted(set(previous) - set(nets))
        changed = sorted(name for name in set(nets) & set(previous)
                         if routes(nets[name]) != routes(previous[name]))
        print(f"net routes: {len(changed)} nets routed anew, {len(new)} new nets, {len(gone)} nets gone")
        for name in changed + new:
            print(f"  {name}")
        unlisted = [name for name in changed + new if name not in names] if names else []
        if unlisted:
            print(f"net routes: FAIL, routes changed on nets that the ECO did not name: {' '.join(unlisted)}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
