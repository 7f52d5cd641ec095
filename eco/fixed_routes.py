#!/usr/bin/env python3
"""Marks the routes of every net but the named ones as fixed in a DEF, so
that the router leaves them as they are, and sets them back to routed."""

import argparse
import re
import sys


def nets_section(text, path):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    if not start:
        raise SystemExit(f"fixed routes: no NETS section in {path}")
    return start.end(), text.index("END NETS", start.end())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["fix", "release"])
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--nets", required=True,
                        help="fix: the nets left free; release: the nets that fix held")
    parser.add_argument("--held", help="fix: file that gets the nets held")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        text = handle.read()
    with open(args.nets) as handle:
        named = set(handle.read().split())
    start, end = nets_section(text, args.def_in)
    statements = text[start:end].split(";")
    held = []
    changed = 0
    for index, statement in enumerate(statements):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if args.action == "fix":
            if name in named:
                continue
            if "+ FIXED" in statement:
                raise SystemExit(f"fixed routes: {name} is fixed already in {args.def_in}")
            if "+ ROUTED" in statement:
                statements[index] = statement.replace("+ ROUTED", "+ FIXED", 1)
                held.append(name)
        elif name in named:
            if "+ FIXED" not in statement:
                raise SystemExit(f"fixed routes: {name} is no longer fixed in {args.def_in}")
            statements[index] = statement.replace("+ FIXED", "+ ROUTED", 1)
            changed += 1
        elif "+ FIXED" in statement:
            raise SystemExit(f"fixed routes: {name} is fixed but was not held")

    if args.action == "fix":
        with open(args.held, "w") as handle:
            handle.write("\n".join(held) + "\n")
        print(f"fixed routes: {len(held)} nets held, {len(named)} left to the router")
    else:
        if changed != len(named):
            raise SystemExit(f"fixed routes: {len(named) - changed} held nets are missing in {args.def_in}")
        print(f"fixed routes: {changed} nets routed again as before")
    with open(args.def_out, "w") as handle:
        handle.write(text[:start] + ";".join(statements) + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
