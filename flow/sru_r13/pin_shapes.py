#!/usr/bin/env python3
"""Writes the signal pins of a DEF as name, layer and box in database units."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pin shapes: {error}")
    section = re.search(r"^PINS (\d+) ;$(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        sys.exit(f"pin shapes: {args.def_file} has no PINS section")

    rows = []
    for entry in section.group(2).split(" ;")[:-1]:
        entry = " ".join(entry.split())
        name = re.match(r"- (\S+) ", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"pin shapes: {name.group(1)} is not one shape placed facing N")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        rows.append(f"{name.group(1)} {layer} {x + int(x0)} {y + int(y0)} {x + int(x1)} {y + int(y1)}")
    if not rows:
        sys.exit(f"pin shapes: {args.def_file} has no signal pin")
    with open(args.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"pin shapes: {len(rows)} signal pins written to {args.output}")


if __name__ == "__main__":
    main()
