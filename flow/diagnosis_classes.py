#!/usr/bin/env python3
"""Sorts the failing endpoints of the 1.1 GHz diagnosis into register classes."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["check", "endpoint", "end_cell", "slack_ps", "startpoint", "start_cell", "cells", "slvt", "lvt", "rvt"]
SESSIONS = [("SS", "setup"), ("SS", "hold"), ("FF", "hold")]
CLASSES = ["accumulate loop", "product stage", "reducer", "broadcast", "SRAM read", "stream port",
           "clock gate", "rest"]

ACCUMULATOR = re.compile(r"lanes\[\d+\]\.u_lane\.accumulator\[")
FRACTION_SUM = re.compile(r"g_lane\[\d+\]\.u_fraction\.sum\[")
PRODUCT = re.compile(r"(lanes\[\d+\]\.u_lane\.product_(low|high)\[|(^|/)product_(first|last|valid)\$"
                     r"|g_lane\[\d+\]\.u_fraction\.(product_\w+)[\[$])")
REDUCER = re.compile(r"(^|/)u_(reducer|modulus)\.")
BROADCAST = re.compile(r"^u_(const_table|root)\.")
TILE_PORT = re.compile(r"^(bc_\w+|res_\w+)(\[\d+\])?$")
TOP_PORT = re.compile(r"^(in_\w+|out_\w+)(\[\d+\])?$")


def classify(level, row):
    start, end = row["startpoint"], row["endpoint"]
    if row["end_cell"].startswith("ICG"):
        return "clock gate"
    if row["start_cell"].startswith("fakeram"):
        return "SRAM read"
    port = TOP_PORT if level == "top" else TILE_PORT
    if (row["start_cell"] == "port" and port.match(start)) or (row["end_cell"] == "port" and port.match(end)):
        return "stream port"
    loop = ACCUMULATOR.search(end) and ACCUMULATOR.search(start)
    loop = loop or (FRACTION_SUM.search(end) and FRACTION_SUM.search(start))
    if loop:
        return "accumulate loop"
    if ACCUMULATOR.search(end) or FRACTION_SUM.search(end) or PRODUCT.search(end):
        return "product stage"
    if REDUCER.search(end):
        return "reducer"
    if level == "top" and BROADCAST.match(start):
        return "broadcast"
    return "rest"


def read_table(path):
    if not path.is_file():
        sys.exit(f"diagnosis classes: {path} is missing")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"diagnosis classes: {path} has columns {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if None in row or any(value in (None, "") for value in row.values()):
                sys.exit(f"diagnosis classes: {path}:{number}: unparsed line")
            try:
                row["slack_ps"] = float(row["slack_ps"])
                for key in ("cells", "slvt", "lvt", "rvt"):
                    row[key] = int(row[key])
            except ValueError:
                sys.exit(f"diagnosis classes: {path}:{number}: unparsed line")
            if row["slack_ps"] >= 0:
                sys.exit(f"diagnosis classes: {path}:{number}: slack {row['slack_ps']} is not negative")
            rows.append(row)
    return rows


def session_result(log, check):
    """The count and total that the session printed for one check."""
    if not log.is_file():
        sys.exit(f"diagnosis classes: {log} is missing")
    for line in log.read_text().splitlines():
        found = re.match(rf"result {check} (\d+) endpoints, worst (\S+) ps, total (\S+) ps$", line)
        if found:
            return int(found[1]), float(found[2]), float(found[3])
    sys.exit(f"diagnosis classes: {log} has no {check} result")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="diagnosis folder with LEVEL_CORNER_KIND.tsv and .log")
    parser.add_argument("--levels", nargs="+", default=["tile", "top"])
    args = parser.parse_args()

    worst_paths = []
    for level in args.levels:
        for kind in ("plain", "bound"):
            tables = {}
            for corner in ("SS", "FF"):
                tables[corner] = read_table(args.folder / f"{level}_{corner}_{kind}.tsv")
            for corner, check in SESSIONS:
                rows = [row for row in tables[corner] if row["check"] == check]
                count, worst, total = session_result(args.folder / f"{level}_{corner}_{kind}.log", check)
                if count != len(rows) or abs(total - sum(row["slack_ps"] for row in rows)) > 0.01 * len(rows) + 0.01:
                    sys.exit(f"diagnosis classes: {level} {corner} {kind} {check}: table and log disagree")

                print(f"{level} {kind} {check} {corner}: {count} failing, worst {worst:.1f} ps, TNS {total:.1f} ps")
                if not rows:
                    print()
                    continue
                print(f"  {'class':<16} {'count':>6} {'worst':>8} {'TNS':>10}  SL/L/R")
                groups = {}
                for row in rows:
                    groups.setdefault(classify(level, row), []).append(row)
                for name in CLASSES:
                    members = groups.get(name)
                    if not members:
                        continue
                    first = min(members, key=lambda row: row["slack_ps"])
                    print(f"  {name:<16} {len(members):>6} {first['slack_ps']:>8.1f} "
                          f"{sum(row['slack_ps'] for row in members):>10.1f}  "
                          f"{first['slvt']}/{first['lvt']}/{first['rvt']}")
                    worst_paths.append((level, kind, check, corner, name, first))
                print()

    print("worst path of each class")
    for level, kind, check, corner, name, row in worst_paths:
        print(f"  {level} {kind} {check} {corner} {name}: {row['startpoint']} -> {row['endpoint']} "
              f"{row['slack_ps']:.1f} ps")


if __name__ == "__main__":
    main()
