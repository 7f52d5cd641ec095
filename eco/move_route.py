#!/usr/bin/env python3
"""Copies a routed DEF with the first wire of one unnamed net moved by one
track, as a bad input for the route comparison."""

import re
import sys


def main():
    source, target, names = sys.argv[1:4]
    with open(names) as handle:
        named = set(handle.read().split())
    with open(source) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    for match in re.finditer(r"- (\S+) .*?\+ ROUTED (M\d) \S* ?\( (\d+) ", text[start:], re.S):
        if match.group(1) not in named:
            position = start + match.start(3)
            value = int(match.group(3)) + 36
            text = text[:position] + str(value) + text[start + match.end(3):]
            print(f"move route: {match.group(1)} moved on {match.group(2)}")
            break
    else:
        raise SystemExit("move route: no routed net outside the list")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
