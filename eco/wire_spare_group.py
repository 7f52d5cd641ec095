#!/usr/bin/env python3
"""Takes spare cells into logic in a copy of a DEF or a flat netlist, as a metal-only fix would."""

import argparse
import re
import sys
from pathlib import Path

from spare_def import CLOCK_GATE, OUTPUT_PINS, REGISTER, TIE, group_of, is_register, read_def


def loose_name(name):
    """A pattern for a name as the DEF writes it, with or without escapes."""
    return "".join(r"\\?" + re.escape(character) for character in name)


def sole_group(components, radius):
    """The group that is the only one within the radius of the most
    registers, with those registers."""
    groups = {}
    for component in components:
        if group_of(component) is not None:
            groups.setdefault(group_of(component), []).append(component)
    centres = {group: (sum(c.x for c in cells) / len(cells), sum(c.y for c in cells) / len(cells))
               for group, cells in groups.items()}
    alone = {}
    for register in (c for c in components if is_register(c)):
        near = [group for group, (x, y) in centres.items() if abs(register.x - x) + abs(register.y - y) <= radius]
        if len(near) == 1:
            alone.setdefault(near[0], []).append(register)
    if not alone:
        raise ValueError(f"no group is the only one within {radius:g} um of a register")
    group = max(alone, key=lambda group: (len(alone[group]), -group))
    return group, groups[group], centres[group], alone[group]


def wire_def(args):
    text = Path(args.input).read_text()
    components, nets = read_def(args.input)
    group, cells, (x, y), registers = sole_group(components, args.radius)
    net_of = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}

    # The chain goes in front of the D pin of the register nearest the group
    registers.sort(key=lambda c: (abs(c.x - x) + abs(c.y - y), c.name))
    target = next((c for c in registers if (c.name, "D") in net_of), None)
    if target is None:
        raise ValueError(f"no register near group {group} has a D pin on a net")
    gates = sorted((c for c in cells if not (REGISTER.match(c.cell) or TIE.match(c.cell)
                                             or CLOCK_GATE.match(c.cell))), key=lambda c: c.name)
    if not gates:
        raise ValueError(f"group {group} holds no gate")

    removed = {}
    added = {}
    source = net_of[(target.name, "D")]
    removed.setdefault(source, []).append((target.name, "D"))
    new_nets = []
    for index, gate in enumerate(gates):
        inputs = [(pin, net) for (instance, pin), net in net_of.items()
                  if instance == gate.name and pin not in OUTPUT_PINS]
        if not inputs:
            raise ValueError(f"{gate.name} has no input on a net")
        for pin, net in inputs:
            removed.setdefault(net, []).append((gate.name, pin))
            if index == 0:
                added.setdefault(source, []).append((gate.name, pin))
            else:
                new_nets[-1][1].append((gate.name, pin))
        new_nets.append((f"{gate.name}_y", [(gate.name, "Y")]))
    new_nets[-1][1].append((target.name, "D"))

    # Edit the NETS section in place
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    statements = text[start.end():end.start()].split(";")
    edited = 0
    written = {}
    for number, statement in enumerate(statements):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        if net not in removed and net not in added:
            continue
        for instance, pin in removed.get(net, []):
            found = re.search(rf"\s*\( ({loose_name(instance)}) {pin} \)", statement)
            if not found:
                raise ValueError(f"net {net} has no pin {instance} {pin}")
            written[instance] = found.group(1)
            statement = statement[:found.start()] + statement[found.end():]
        extra = "".join(f" ( {instance} {pin} )" for instance, pin in added.get(net, []))
        statements[number] = statement[:name.end()] + extra + statement[name.end():]
        edited += 1
    if edited != len(set(removed) | set(added)):
        raise ValueError("a net to edit was not found in the NETS section")
    for name, pins in new_nets:
        statements.insert(-1, f"\n    - {name}" + "".join(f" ( {written.get(instance, instance)} {pin} )"
                                                          for instance, pin in pins)
                          + " + USE SIGNAL ")
    section = f"NETS {int(start.group(1)) + len(new_nets)} ;" + ";".join(statements)
    Path(args.output).write_text(text[:start.start()] + section + text[end.start():])

    print(f"wire spare group: group {group} is the only group within {args.radius:g} um "
          f"of {len(registers)} registers")
    print(f"wire spare group: {len(gates)} gates of group {group} chained from net {source} "
          f"to the D pin of {target.name}, {args.output}")
    return 0


def wire_netlist(args):
    text = Path(args.input).read_text()

    # A spare flop of the level itself, and a scan flop of its logic as the load
    spare = re.search(r"^\s*(SDF\w+)\s+(spare_\d+_flop_\d+)\s*\(", text, re.M)
    if not spare:
        raise ValueError(f"{args.input} has no spare flop outside the blocks")
    load = None
    for found in re.finditer(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if "spare_" not in found.group(2) and "/" not in found.group(2):
            load = found
            break
    if load is None:
        raise ValueError(f"{args.input} has no scan flop outside the blocks to load the spare flop")

    net = f"{spare.group(2)}_qn"
    statement_end = text.index(";", load.end())
    moved, count = re.subn(r"\.D\(\s*([^()]*?)\s*\)", f".D({net})", text[load.end():statement_end], count=1)
    if count != 1:
        raise ValueError(f"{load.group(2)} has no D pin")
    declaration = re.search(r"^\s*wire\s", text, re.M)
    if not declaration or declaration.start() > min(load.start(), spare.start()):
        raise ValueError(f"{args.input} declares no wire ahead of its cells")

    # Edits from the end of the text back, so that each position holds
    edits = [(declaration.start(), declaration.start(), f"\n wire {net};"),
             (load.end(), statement_end, moved),
             (spare.end(), spare.end(), f".QN({net}),\n    ")]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.output).write_text(text)

    plain = load.group(2).lstrip("\\")
    print(f"wire spare group: {spare.group(2)} QN drives the D pin of {plain}, "
          f"its D, SI and SE stay tied, {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)
    layout = kinds.add_parser("def", help="chain the gates of one group in front of a register")
    layout.add_argument("input")
    layout.add_argument("output")
    layout.add_argument("--radius", type=float, required=True,
                        help="the group chosen is the only one within this distance in um of the most registers")
    netlist = kinds.add_parser("netlist", help="let one spare flop drive a scan flop's D pin")
    netlist.add_argument("input")
    netlist.add_argument("output")
    args = parser.parse_args()
    return wire_def(args) if args.kind == "def" else wire_netlist(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"wire spare group: {error}")
        sys.exit(1)
