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


def hold_cell_names(path):
    """Names of the hold repair's cells in a DEF's components."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"release targets: cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        sys.exit(f"release targets: {path} has no COMPONENTS section")
    return set(re.findall(r"^\s*- (hold\d+) ", section.group(1), re.M))


def hold_cells_after_routing(before, after):
    """Hold cells that the final DEF has and the DEF before detailed routing
    lacks, whichever step after routing added them."""
    return len(hold_cell_names(after) - hold_cell_names(before))


def read_pending(path):
    """Rows of the project's own pending list: key, then the reason."""
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        return rows
    except OSError as error:
        sys.exit(f"release targets: cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    counts = parser.add_mutually_exclusive_group(required=True)
    counts.add_argument("--route-log", help="log of the top's detailed routing step")
    counts.add_argument("--hold-defs", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="DEFs of the top before detailed routing and final, whose new hold cells count")
    parser.add_argument("--own-power-mw", type=float, required=True,
                        help="most power of the top's own cells (power_mw less macro_power_mw)")
    parser.add_argument("--release-own-power-mw", type=float,
                        help="most power of the top's own cells that this release allows, beside the standing target")
    parser.add_argument("--route-hold-cells", type=int, required=True,
                        help="most cells that hold repair adds after detailed routing")
    parser.add_argument("--hold-cells", type=int,
                        help="most hold cells in the top's final DEF (the second of --hold-defs), every step's")
    parser.add_argument("--own-power-ceiling-mw", type=float,
                        help="most power of the top's own cells, the ceiling under the release's target")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list, whose rows under these targets' keys stand for a known miss")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    figures = read_report(args.report)
    own = figure(figures, "power_mw", args.report) - figure(figures, "macro_power_mw", args.report)
    if args.hold_defs:
        added = hold_cells_after_routing(*args.hold_defs)
    else:
        added = route_hold_cells(args.route_log)

    targets = [("top-own-power", "power of the top's own cells", own, args.own_power_mw, "mW"),
               ("top-route-hold-cells", "cells added by hold repair after routing", added,
                args.route_hold_cells, "")]
    if args.hold_cells is not None:
        if not args.hold_defs:
            sys.exit("release targets: --hold-cells counts the final DEF of --hold-defs")
        targets.append(("top-hold-cells", "hold cells in the top, every step", len(hold_cell_names(args.hold_defs[1])),
                        args.hold_cells, ""))
    if args.release_own_power_mw is not None:
        targets.append(("release-own-power", "power of the top's own cells, this release",
                        own, args.release_own_power_mw, "mW"))

    if args.own_power_ceiling_mw is not None:
        targets.append(("own-power-ceiling", "power of the top's own cells, ceiling", own,
                        args.own_power_ceiling_mw, "mW"))

    failed = False
    for key, name, value, limit, unit in targets:
        passed = value <= limit
        value_text = f"{value:.3f} {unit}" if unit else f"{value:.0f}"
        limit_text = f"{limit:g} {unit}" if unit else f"{limit:g}"
        if passed and key in pending:
            failed = True
            print(f"FAIL {name}: {value_text} (at most {limit_text}) is met, but {args.pending} "
                  f"still lists {key}")
            continue
        if not passed and key in pending:
            print(f"OPEN {name}: {value_text} (at most {limit_text}), listed as {key}: {pending[key]}")
            continue
        failed |= not passed
        print(f"{'pass' if passed else 'FAIL'} {name}: {value_text} (at most {limit_text})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
