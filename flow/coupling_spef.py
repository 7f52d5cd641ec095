#!/usr/bin/env python3
"""Writes a copy of a SPEF file with every coupling capacitance scaled."""

import argparse
import os
import re
import sys

HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
    "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
INDEX = re.compile(r"^\d+$")
KEYWORD = re.compile(r"^\*[A-Z_]+$")


class SpefError(Exception):
    pass


def number(text, where):
    if not NUMBER.match(text):
        raise SpefError(f"{where}: '{text}' is not a number")
    return float(text)


def entry(fields, nodes, where, line):
    """Checks a *CAP or *RES entry: an index, its nodes and a value."""
    if not INDEX.match(fields[0]) or any(NUMBER.match(node) or KEYWORD.match(node) for node in fields[1:1 + nodes]):
        raise SpefError(f"{where}: not an entry of {nodes} nodes: {line.strip()}")
    return number(fields[-1], where)


def scale_net(lines, factor, source, start):
    """Returns the lines of one *D_NET block with its couplings scaled, the
    coupling entry count and the coupling totals before and after."""
    where = f"{source}:{start}"
    head = lines[0].split()
    if len(head) != 3:
        raise SpefError(f"{where}: a *D_NET line needs a net and a total")
    number(head[2], where)

    section = None
    ground = 0.0
    before = 0.0
    after = 0.0
    couplings = 0
    out = [None]
    for offset, line in enumerate(lines[1:], start=1):
        fields = line.split()
        place = f"{source}:{start + offset}"
        keyword = fields[0] if fields else ""

        if keyword in ("*CONN", "*CAP", "*RES"):
            if len(fields) != 1:
                raise SpefError(f"{place}: '{keyword}' stands alone on its line")
            section = keyword
            out.append(line)
        elif keyword == "*END":
            raise SpefError(f"{place}: *END inside a net")
        elif section == "*CONN":
            if keyword not in ("*P", "*I") or len(fields) < 3 or fields[2] not in ("I", "O", "B"):
                raise SpefError(f"{place}: not a connection: {line.strip()}")
            out.append(line)
        elif section == "*CAP":
            if len(fields) == 3:
                ground += entry(fields, 1, place, line)
                out.append(line)
            elif len(fields) == 4:
                value = entry(fields, 2, place, line)
                couplings += 1
                before += value
                after += value * factor
                out.append(f"{fields[0]} {fields[1]} {fields[2]} {value * factor:.6g}\n")
            else:
                raise SpefError(f"{place}: not a capacitance: {line.strip()}")
        elif section == "*RES":
            if len(fields) != 4:
                raise SpefError(f"{place}: not a resistance: {line.strip()}")
            entry(fields, 2, place, line)
            out.append(line)
        else:
            raise SpefError(f"{place}: unexpected line in a net: {line.strip()}")

    # The net's total holds its couplings too
    out[0] = f"*D_NET {head[1]} {ground + after:.6g}\n"
    return out, couplings, before, after


def scale(source, target, factor):
    nets = 0
    couplings = 0
    before = 0.0
    after = 0.0
    section = "header"
    block = None
    block_start = 0

    with open(source) as spef, open(target, "w") as copy:
        for count, line in enumerate(spef, start=1):
            where = f"{source}:{count}"
            fields = line.split()
            keyword = fields[0] if fields else ""

            # Lines of an open net, up to its *END
            if block is not None:
                if keyword == "*END":
                    if len(fields) != 1:
                        raise SpefError(f"{where}: '*END' stands alone on its line")
                    lines, found, old, new = scale_net(block, factor, source, block_start)
                    copy.writelines(lines)
                    copy.write(line)
                    nets += 1
                    couplings += found
                    before += old
                    after += new
                    block = None
                else:
                    block.append(line)
                continue

            if not fields or keyword.startswith("//"):
                copy.write(line)
                continue

            if keyword == "*D_NET":
                section = "nets"
                block = [line]
                block_start = count
                continue

            if section == "nets":
                raise SpefError(f"{where}: unexpected line between nets: {line.strip()}")
            if keyword in HEADER_KEYWORDS and section == "header":
                pass
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                if len(fields) != 1 and keyword in ("*NAME_MAP", "*PORTS"):
                    raise SpefError(f"{where}: '{keyword}' stands alone on its line")
                section = keyword
            elif KEYWORD.match(keyword):
                raise SpefError(f"{where}: unknown keyword {keyword}")
            elif section == "*NAME_MAP":
                if len(fields) != 2 or not re.match(r"^\*\d+$", keyword):
                    raise SpefError(f"{where}: not a name map entry: {line.strip()}")
            elif section == "*PORTS":
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    raise SpefError(f"{where}: not a port: {line.strip()}")
            else:
                raise SpefError(f"{where}: can't parse: {line.strip()}")
            copy.write(line)

        if block is not None:
            raise SpefError(f"{source}:{block_start}: the file ends inside this net")

    if not nets:
        raise SpefError(f"{source}: no nets")
    if not couplings:
        raise SpefError(f"{source}: no coupling capacitances among {nets} nets")
    return nets, couplings, before, after


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="SPEF file to read")
    parser.add_argument("target", help="SPEF file to write")
    parser.add_argument("--factor", type=float, required=True, help="factor on each coupling capacitance")
    args = parser.parse_args()
    if args.factor < 0:
        sys.exit("coupling spef: the factor must not be negative")

    # Write beside the target and rename. A failed run leaves no target, so
    # that no older copy is timed in its place.
    partial = f"{args.target}.partial"
    if os.path.exists(args.target):
        os.remove(args.target)
    try:
        nets, couplings, before, after = scale(args.source, partial, args.factor)
    except (OSError, UnicodeDecodeError, SpefError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        sys.exit(f"coupling spef: {error}")
    os.replace(partial, args.target)
    print(f"coupling spef: {args.source} -> {args.target}, {nets} nets, {couplings} coupling entries,"
          f" x{args.factor:g}, coupling {before:.6g} -> {after:.6g} (file units)")


if __name__ == "__main__":
    main()
