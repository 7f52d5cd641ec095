#!/usr/bin/env python3
"""Endpoints whose slack an ECO moved, from two endpoint slack tables of the
same corner and mode, before and after."""

import argparse
import csv
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[(row["endpoint"], row["check"])] = float(row["slack_ns"]) * 1000.0
    if not table:
        raise SystemExit(f"slack change: no rows in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--label", required=True)
    parser.add_argument("--threshold-ps", type=float, default=0.1)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    gone = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    worse = []
    better = 0
    for key in sorted(set(before) & set(after)):
        change = after[key] - before[key]
        if change < -args.threshold_ps:
            worse.append((change, key))
        elif change > args.threshold_ps:
            better += 1
    worse.sort()
    for check in ("setup", "hold"):
        rows = [(change, key) for change, key in worse if key[1] == check]
        worst_before = min(value for key, value in before.items() if key[1] == check)
        worst_after = min(value for key, value in after.items() if key[1] == check)
        print(f"slack change {args.label} {check}: worst {worst_before:.1f} ps before, {worst_after:.1f} ps after, "
              f"{len(rows)} endpoints worse by more than {args.threshold_ps} ps")
        for change, key in rows:
            print(f"  {key[0]}  {before[key]:.1f} -> {after[key]:.1f} ps ({change:+.1f})")
    print(f"slack change {args.label}: {better} endpoints better, {len(new)} new, {len(gone)} gone")
    for key in new:
        print(f"  new {key[0]} {key[1]} {after[key]:.1f} ps")
    for key in gone:
        print(f"  gone {key[0]} {key[1]}")
    if gone or new:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
