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
    # the incremental routes of the repairs
    for path in sorted(glob.glob(f"{args.reports}/congestion*.rpt")):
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
