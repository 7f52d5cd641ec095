#!/usr/bin/env python3
"""Endpoint slack of the flow against the sign-off's, on the sign-off's worst endpoints."""

import argparse
import sys

CHECKS = {"max": "setup", "min": "hold"}


def read_flow(path):
    slacks = {}
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0] != "endpoint\tcheck\tslack_ns":
        sys.exit(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            endpoint, check, slack = fields
            slack = float(slack)
        except ValueError:
            sys.exit(f"{path}:{number}: cannot parse {line!r}")
        if check not in CHECKS.values():
            sys.exit(f"{path}:{number}: unknown check {check!r}")
        key = (endpoint, check)
        slacks[key] = min(slack, slacks.get(key, slack))
    return slacks


# Rows of other kinds in the sign-off's file are its other findings
def read_signoff(path):
    slacks = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            try:
                _, side, _, _, slack, endpoint, _ = fields
                check = CHECKS[side]
                slack = float(slack)
            except (ValueError, KeyError):
                sys.exit(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            key = (endpoint, check)
            slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        sys.exit(f"{path}: no slack rows")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="TSV of the flow's endpoint slack")
    parser.add_argument("signoff", help="the sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--limit-ps", type=float, default=3.0, help="largest difference allowed")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each check")
    parser.add_argument("--show", type=int, default=5, help="endpoints listed of each check")
    args = parser.parse_args()

    try:
        flow = read_flow(args.flow)
        signoff = read_signoff(args.signoff)
    except OSError as error:
        sys.exit(f"compare slack: {error}")

    failed = False
    print(f"{'check':6} {'count':>5} {'missing':>7} {'over':>5} {'max_ps':>7} {'mean_ps':>7} {'bias_ps':>7}")
    listed = []
    for check in CHECKS.values():
        worst = sorted((slack, endpoint) for (endpoint, kind), slack in signoff.items() if kind == check)
        worst = worst[: args.count]
        differences = []
        missing = 0
        for slack, endpoint in worst:
            if (endpoint, check) not in flow:
                missing += 1
                listed.append((check, endpoint, slack, None, None))
                continue
            difference = 1000 * (flow[(endpoint, check)] - slack)
            differences.append((abs(difference), difference, endpoint, slack))
        over = sum(1 for size, *_ in differences if size > args.limit_ps)
        largest = max((size for size, *_ in differences), default=0.0)
        mean = sum(size for size, *_ in differences) / len(differences) if differences else 0.0
        bias = sum(difference for _, difference, *_ in differences) / len(differences) if differences else 0.0
        print(f"{check:6} {len(worst):5d} {missing:7d} {over:5d} {largest:7.2f} {mean:7.2f} {bias:7.2f}")
        failed |= missing > 0 or over > 0 or not worst
        # The worst by the sign-off, then the farthest apart
        shown = sorted(differences, key=lambda row: row[3])[: args.show]
        shown += [row for row in sorted(differences, reverse=True)[: args.show] if row not in shown]
        for size, difference, endpoint, slack in shown:
            listed.append((check, endpoint, slack, flow[(endpoint, check)], difference))

    print()
    print(f"{'check':6} {'signoff_ps':>10} {'flow_ps':>8} {'diff_ps':>8}  endpoint")
    for check, endpoint, slack, flow_slack, difference in listed:
        if flow_slack is None:
            print(f"{check:6} {1000 * slack:10.2f} {'missing':>8} {'':>8}  {endpoint}")
        else:
            print(f"{check:6} {1000 * slack:10.2f} {1000 * flow_slack:8.2f} {difference:8.2f}  {endpoint}")

    if failed:
        print(f"FAIL: endpoints missing or more than {args.limit_ps} ps apart")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
