#!/usr/bin/env python3
"""Stops the flow before detailed routing if global routing left overflow."""

import argparse
import glob
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the global-route step")
    parser.add_argument("--reports", required=True, help="folder of the congestion reports")
    parser.add_argument("--final-route",
                        help="start of the log line before a full global route after the repairs; "
                             "only that route's table counts then, and no report")
    args = parser.parse_args()

    try:
        with open(args.log) as text:
            lines = text.read().splitlines()
    except OSError as error:
        sys.exit(f"check congestion: can't read the log: {error}")

    # The last full congestion table
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        sys.exit("check congestion: the log holds no congestion report")
    if args.final_route:
        calls = [index for index, line in enumerate(lines) if line.startswith(args.final_route)]
        if not calls or starts[-1] < calls[-1]:
            sys.exit(f"check congestion: no congestion table follows the line '{args.final_route}'")
    table = []
    for line in lines[starts[-1] + 1:]:
        table.append(line)
        if line.startswith("Total"):
            break
    print("\n".join(table))
    total = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", table[-1])
    if total is None:
        sys.exit("check congestion: the congestion table has no total")

    faults = []
    if int(total.group(3)):
        faults.append(f"the global route ends with overflow on {total.group(3)} gcell edges")

    # The router writes a report only where there is overflow, also after
    # the incremental routes of the repairs. A full route after them starts
    # afresh, but may repeat an earlier route's markers in its own report.
    paths = [] if args.final_route else sorted(glob.glob(f"{args.reports}/congestion*.rpt"))
    for path in paths:
        with open(path) as text:
            markers = text.read().count("violation type")
        if markers:
            faults.append(f"{path} lists {markers} congested gcell edges")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check congestion: {'overflow, detailed routing not started' if faults else 'no overflow'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
