#!/usr/bin/env python3
"""Vt mix of a placed DEF or a Verilog netlist, against the SLVT limit."""

import argparse
import re
import sys

# ASAP7 names the Vt by the suffix of the cell
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
# Taps, fill and decaps carry no logic, so they stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (.def) or Verilog netlist")
    parser.add_argument("--limit", type=float, default=0.25, help="largest SLVT share of the cells")
    args = parser.parse_args()

    try:
        text = open(args.design).read()
        masters = def_masters(text) if args.design.endswith(".def") else INSTANCE.findall(text)
    except (OSError, ValueError) as error:
        sys.exit(f"check vt mix: can't read {args.design}: {error}")

    counts = {flavor: 0 for flavor in FLAVORS.values()}
    for master in masters:
        found = VT_CELL.search(master)
        if found and not PHYSICAL.match(master):
            counts[FLAVORS[found.group(1)]] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check vt mix: no standard cells in {args.design}")

    for flavor, count in counts.items():
        print(f"{flavor:5} {count:7d} {100.0 * count / total:5.1f}%")
    share = counts["SLVT"] / total
    verdict = "fails" if share > args.limit else "passes"
    print(f"check vt mix: {verdict}, SLVT is {100 * share:.1f}% of {total} cells "
          f"(limit {100 * args.limit:.0f}%)")
    sys.exit(1 if share > args.limit else 0)


if __name__ == "__main__":
    main()
