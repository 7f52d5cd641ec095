#!/usr/bin/env python3
"""Targets of the release that the sign-off report does not bound itself."""
import argparse
import json
import re
import sys


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"release targets: cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"release targets: {path} holds no figures")
    return figures


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"release targets: {path} has no figure {name}")
    return float(value)


def route_hold_cells(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"release targets: cannot read {path}: {error}")
    counts = [int(match.group(1)) for line in lines
              if (match := re.match(r"route hold: (\d+) cells added, \d+ resized", line))]
    if len(counts) != 1:
        sys.exit(f"release targets: {path} has {len(counts)} lines of the hold repair after routing, not one")
    return counts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--route-log", required=True, help="log of the top's detailed routing step")
    parser.add_argument("--own-power-mw", type=float, required=True,
                        help="most power of the top's own cells (power_mw less macro_power_mw)")
    parser.add_argument("--route-hold-cells", type=int, required=True,
                        help="most cells that the hold repair after detailed routing adds")
    args = parser.parse_args()

    figures = read_report(args.report)
    own = figure(figures, "power_mw", args.report) - figure(figures, "macro_power_mw", args.report)
    added = route_hold_cells(args.route_log)

    failed = False
    for name, value, limit, unit in (("power of the top's own cells", own, args.own_power_mw, "mW"),
                                     ("cells added by hold repair after routing", added,
                                      args.route_hold_cells, "")):
        passed = value <= limit
        failed |= not passed
        value_text = f"{value:.3f} {unit}" if unit else f"{value:.0f}"
        limit_text = f"{limit:g} {unit}" if unit else f"{limit:g}"
        print(f"{'pass' if passed else 'FAIL'} {name}: {value_text} (at most {limit_text})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
