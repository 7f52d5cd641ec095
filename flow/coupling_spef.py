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


def scale_net(lines, factor, source, start, keep=None):
    """Returns the lines of one *D_NET block with its couplings scaled, the
    coupling entry count and the coupling totals before and after. An entry
    for which keep(node, node) is true is copied at its extracted value."""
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
                if keep is not None and keep(fields[1], fields[2]):
                    after += value
                    out.append(line)
                else:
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


def plain_name(name):
    return name.replace("\\", "")


def net_nodes(source):
    """Reads a SPEF once for its nets: the name map, the name of every
    *D_NET and the net of every pin and port that a *CONN section lists."""
    names = {}
    nets = set()
    pins = {}
    net = None
    section = None
    with open(source) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP" or keyword == "*PORTS":
                section = keyword
            elif keyword == "*D_NET" and len(fields) > 1:
                section = "*D_NET"
                net = fields[1]
                nets.add(net)
            elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                section = keyword
            elif section == "*NAME_MAP" and len(fields) == 2 and re.match(r"^\*\d+$", keyword):
                names[keyword] = fields[1]
            elif section == "*CONN" and keyword in ("*P", "*I") and len(fields) > 1:
                pins[fields[1]] = net
    return names, nets, pins


def kept_couplings(source, listed_file, scaled_only):
    """Returns keep(node, node) for the nets that a file lists, one name a
    line, and the count of listed nets. With scaled_only the listed nets'
    couplings are the only ones scaled, so the test is reversed."""
    with open(listed_file) as handle:
        listed = {plain_name(line.strip()) for line in handle if line.strip()}
    if not listed:
        raise SpefError(f"{listed_file}: no nets listed")

    names, nets, pins = net_nodes(source)
    by_name = {plain_name(names.get(net, net)): net for net in nets}
    missing = sorted(listed - by_name.keys())
    if missing:
        raise SpefError(f"{listed_file}: {len(missing)} nets not in {source}, first {missing[0]}")
    marked = {by_name[name] for name in listed}

    # A node is a net's own (*12:3), a pin (*840:A) or a port
    def owner(node):
        if node in pins:
            return pins[node]
        base = node.rsplit(":", 1)[0]
        return base if base in nets else None

    cache = {}

    def listed_node(node):
        if node not in cache:
            cache[node] = owner(node) in marked
        return cache[node]

    if scaled_only:
        return (lambda first, second: not (listed_node(first) or listed_node(second))), len(marked)
    return (lambda first, second: listed_node(first) or listed_node(second)), len(marked)


def scale(source, target, factor, keep=None):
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
                    lines, found, old, new = scale_net(block, factor, source, block_start, keep)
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
    listed = parser.add_mutually_exclusive_group()
    listed.add_argument("--keep", metavar="NETS",
                        help="file of nets whose couplings stay at factor 1, on both nodes")
    listed.add_argument("--only", metavar="NETS",
                        help="file of the only nets whose couplings are scaled, on both nodes")
    args = parser.parse_args()
    if args.factor < 0:
        sys.exit("coupling spef: the factor must not be negative")
    listed_file = args.keep or args.only

    # Write beside the target and rename. A failed run leaves no target, so
    # that no older copy is timed in its place.
    partial = f"{args.target}.partial"
    if os.path.exists(args.target):
        os.remove(args.target)
    try:
        keep, marked = None, 0
        if listed_file:
            keep, marked = kept_couplings(args.source, listed_file, bool(args.only))
        nets, couplings, before, after = scale(args.source, partial, args.factor, keep)
    except (OSError, UnicodeDecodeError, SpefError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        sys.exit(f"coupling spef: {error}")
    os.replace(partial, args.target)
    listing = ""
    if args.keep:
        listing = f", couplings of {marked} nets in {args.keep} kept at x1"
    elif args.only:
        listing = f", only couplings of {marked} nets in {args.only} scaled"
    print(f"coupling spef: {args.source} -> {args.target}, {nets} nets, {couplings} coupling entries,"
          f" x{args.factor:g}, coupling {before:.6g} -> {after:.6g} (file units){listing}")


if __name__ == "__main__":
    main()
