#!/usr/bin/env python3
"""Sorts the nets of a routed top into classes, one file of net names each."""

import argparse
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk", "apb_pclk")
UNTIMED_INPUTS = ("rst_n", "apb_presetn", "scan_en")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
GATE = re.compile(r"^ICG")
DRIVE = re.compile(r"x(p?\d+)")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
TILE_CLOCK = re.compile(r"^clk_tile_\d+$")
DRIVER_CLASSES = ("trunk", "taps", "tiles", "gate_roots", "leaves", "other")


class ClassError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name):
        self.name = name
        self.ground = 0.0
        self.coupling = 0.0
        self.driver = None
        self.loads = []
        self.ports = []


def read_spef(path):
    """Nets by plain name, with their pins, ports and capacitances in fF,
    and the net of every instance pin."""
    names = {}
    nets = {}
    pin_net = {}
    scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                units = {"PF": 1e3, "FF": 1.0}
                scale = float(fields[1]) * units[fields[2].upper()]
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif keyword == "*D_NET":
                net = Net(plain(names.get(fields[1], fields[1])))
                nets[net.name] = net
                section = keyword
            elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                section = keyword
            elif section == "*NAME_MAP" and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "*CONN" and keyword == "*P":
                port = plain(names.get(fields[1], fields[1]))
                net.ports.append((port, fields[2]))
                if fields[2] == "I":
                    net.driver = ("port", port, "")
            elif section == "*CONN" and keyword == "*I":
                instance, pin = fields[1].rsplit(":", 1)
                instance = plain(names.get(instance, instance))
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                pin_net[instance, pin] = net.name
                if fields[2] == "O":
                    net.driver = (instance, pin, cell)
                else:
                    net.loads.append((instance, pin, cell))
            elif section == "*CAP" and len(fields) == 3:
                net.ground += float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                net.coupling += float(fields[3])
    if scale is None or not nets:
        raise ClassError(f"{path}: no *C_UNIT or no nets")
    for net in nets.values():
        net.ground *= scale
        net.coupling *= scale
    return nets, pin_net


def route_lengths(tokens, unit):
    """Wire length in um on each layer, and the longest single segment."""
    per_layer = defaultdict(float)
    longest = (0.0, None)
    layer = None
    last = None
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ROUTE_KEYWORDS:
            layer = tokens[at + 1]
            last = None
            at += 2
            continue
        if token == "RECT":
            at = tokens.index(")", at) + 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
            continue
        if token == "VIRTUAL":
            last = None
            at += 1
            continue
        if token == "(" and layer:
            close = tokens.index(")", at)
            x, y = tokens[at + 1:at + 3]
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            if last:
                length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / unit
                per_layer[layer] += length
                if length > longest[0]:
                    longest = (length, layer)
            last = point
            at = close + 1
            continue
        if token.startswith("+") or token == ";":
            layer = None
        at += 1
    return per_layer, longest


def read_def(path):
    """Routing of every net: wire length per layer, longest segment, rule."""
    routes = {}
    unit = None
    inside = False
    statement = []

    def finish():
        tokens = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
        name = plain(tokens[1])
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else ""
        per_layer, longest = route_lengths(tokens, unit)
        routes[name] = (per_layer, longest, rule)

    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                unit = float(stripped.split()[3])
            elif stripped.startswith("NETS "):
                inside = True
            elif stripped.startswith("END NETS"):
                if statement:
                    finish()
                break
            elif inside:
                if stripped.startswith("- ") and statement:
                    finish()
                    statement = []
                statement.append(stripped)
    if unit is None or not routes:
        raise ClassError(f"{path}: no UNITS or no routed nets")
    return routes


def drive_class(cell):
    match = DRIVE.search(cell.split("_ASAP7")[0])
    if not match:
        return "x1"
    size = match.group(1)
    if size.startswith("p"):
        return "x1"
    strength = int(size)
    if strength <= 1:
        return "x1"
    if strength == 2:
        return "x2"
    if strength <= 5:
        return "x3_x5"
    return "x6_up"


def trace_clocks(nets, clock_ports):
    """Clock nets from each clock port through repeaters and clock gates,
    with the sinks that each drives."""
    outputs = defaultdict(list)
    for net in nets.values():
        if net.driver and net.driver[0] != "port":
            outputs[net.driver[0]].append(net.name)

    port_net = {port: net.name for net in nets.values() for port, direction in net.ports if direction == "I"}
    clock = {}
    passed = set()
    queue = []
    for port in clock_ports:
        if port not in port_net:
            raise ClassError(f"no net on clock port {port}")
        queue.append(port_net[port])
    while queue:
        name = queue.pop()
        if name in clock:
            continue
        sinks = {"register": 0, "sram": 0, "tile": 0, "gate": 0, "logic": 0}
        for instance, pin, cell in nets[name].loads:
            if cell == "sru_tile" and pin == "clk":
                sinks["tile"] += 1
            elif cell.startswith("fakeram") and pin == "clk":
                sinks["sram"] += 1
            elif REGISTER.match(cell) and pin == "CLK":
                sinks["register"] += 1
            elif GATE.match(cell) and pin == "CLK":
                sinks["gate"] += 1
                queue.extend(outputs[instance])
            elif REPEATER.match(cell):
                queue.extend(outputs[instance])
            else:
                sinks["logic"] += 1
                passed.add((cell, pin))
        clock[name] = sinks
    return clock, passed


def tile_chains(nets, pin_net, clock):
    """Clock nets from each tile's clk pin back through its own delay
    buffers, up to the first net that drives anything else."""
    found = set()
    for name in clock:
        if not any(cell == "sru_tile" and pin == "clk" for _, pin, cell in nets[name].loads):
            continue
        while name in clock and len(nets[name].loads) == 1:
            found.add(name)
            driver = nets[name].driver
            if driver is None or driver[0] == "port" or not REPEATER.match(driver[2]):
                break
            name = pin_net.get((driver[0], "A"))
    return found


def clock_class(net, sinks, rule, tiles, gate_roots, trunk_rule):
    driver = net.driver or ("", "", "")
    if driver == ("port", "clk", "") or driver[0].startswith("clk_trunk"):
        return "clock_trunk"
    if driver[0].startswith("clk_tap"):
        return "clock_taps"
    if net.name in tiles:
        return "clock_tiles"
    if net.name in gate_roots:
        return "clock_gate_roots"
    if sinks["register"] or sinks["sram"]:
        return "clock_leaves"
    if rule == trunk_rule:
        return "clock_trunk"
    return "clock_other"


def driver_class(net, sinks):
    """Clock class of a net by the cell that drives it, first match taken."""
    driver = net.driver or ("", "", "")
    if driver == ("port", "clk", "") or driver[0].startswith("clk_trunk_"):
        return "trunk"
    if driver[0].startswith("clk_tap_"):
        return "taps"
    if TILE_CLOCK.match(driver[0]):
        return "tiles"
    if GATE.match(driver[2]) and driver[1] == "GCLK":
        return "gate_roots"
    if sinks["register"] or sinks["sram"]:
        return "leaves"
    return "other"


def write_driver_table(out, nets, clock):
    """Clock nets by driver, with their coupling against ground capacitance."""
    classes = defaultdict(list)
    for name, sinks in clock.items():
        classes[driver_class(nets[name], sinks)].append(name)
    empty = [name for name in DRIVER_CLASSES[:-1] if not classes[name]]
    if empty:
        raise ClassError(f"no clock nets by driver in {', '.join(empty)}")
    with open(os.path.join(out, "clock_drivers.txt"), "w") as table:
        table.write(f"{'class':12s} {'nets':>6s} {'ground fF':>10s} {'coupling fF':>12s} {'ratio':>7s}\n")
        for name in DRIVER_CLASSES:
            members = sorted(classes[name])
            with open(os.path.join(out, f"clock_drivers_{name}.nets"), "w") as listing:
                listing.writelines(f"{member}\n" for member in members)
            ground = sum(nets[member].ground for member in members)
            coupling = sum(nets[member].coupling for member in members)
            ratio = f"{coupling / ground:7.3f}" if ground else f"{'-':>7s}"
            table.write(f"{name:12s} {len(members):6d} {ground:10.2f} {coupling:12.2f} {ratio}\n")
    spare_gates = sum(1 for name in classes["gate_roots"] if nets[name].driver[0].startswith("spare_"))
    print(f"net classes: clock by driver, {len(classes['gate_roots'])} gate roots "
          f"({spare_gates} of spare gates) in {out}/clock_drivers.txt")


def reference_paths(references, nets, pin_net, clock):
    """Clock nets from the port up to each reference pin."""
    found = set()
    for reference in references:
        instance, _, pin = reference.rpartition("/")
        name = pin_net.get((instance, pin))
        # A register inside a tile is reached through the tile's clk pin
        if name is None and "/" in instance:
            name = pin_net.get((instance.split("/")[0], "clk"))
        if name is None:
            raise ClassError(f"no net on reference pin {reference}")
        while name is not None and name in clock:
            found.add(name)
            driver = nets[name].driver
            if driver is None or driver[0] == "port":
                break
            inputs = [pin_net.get((driver[0], input_pin)) for input_pin in ("A", "CLK")]
            name = next((net for net in inputs if net in clock), None)
    return found


def port_inputs(nets, skipped):
    """Nets of the timed input ports, through repeaters and delay cells."""
    found = set()
    queue = [net.name for net in nets.values()
             if any(direction == "I" and port not in skipped for port, direction in net.ports)]
    outputs = defaultdict(list)
    for net in nets.values():
        if net.driver and net.driver[0] != "port":
            outputs[net.driver[0]].append(net.name)
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        for instance, _, cell in nets[name].loads:
            if REPEATER.match(cell):
                queue.extend(outputs[instance])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extraction of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--reference", action="append", default=[],
                        help="register clock pin that port delays count from (repeat for each clock)")
    parser.add_argument("--trunk-rule", default="clock_trunk",
                        help="routing rule whose other clock nets count as trunk")
    parser.add_argument("--out", required=True, help="folder for the net lists and classes.txt")
    parser.add_argument("--clock-drivers", action="store_true",
                        help="also sort the clock nets by their driver into clock_drivers.txt")
    args = parser.parse_args()

    try:
        nets, pin_net = read_spef(args.spef)
        routes = read_def(args.def_file)
        clock, passed = trace_clocks(nets, CLOCK_PORTS)
        unrouted = [name for name in nets if name not in routes]
        if unrouted:
            raise ClassError(f"{len(unrouted)} nets of the SPEF not in the DEF, first {unrouted[0]}")

        classes = defaultdict(set)
        gate_outputs = {name for name in clock
                        if nets[name].driver and GATE.match(nets[name].driver[2])}
        # The first net below each gate counts as the gate's root too
        below = {name for name in clock
                 if nets[name].driver and REPEATER.match(nets[name].driver[2])
                 and pin_net.get((nets[name].driver[0], "A")) in gate_outputs}
        tiles = tile_chains(nets, pin_net, clock)
        for name, sinks in clock.items():
            rule = routes[name][2]
            classes[clock_class(nets[name], sinks, rule, tiles, gate_outputs | below, args.trunk_rule)].add(name)
            classes["clock_all"].add(name)

        for name, net in nets.items():
            if name in clock:
                continue
            per_layer, (longest, layer), _ = routes[name]
            length = sum(per_layer.values())
            classes["data_all"].add(name)
            if layer:
                classes[f"data_layer_{layer}"].add(name)
            if length < 20:
                classes["data_length_under_20"].add(name)
            elif length <= 100:
                classes["data_length_20_100"].add(name)
            else:
                classes["data_length_over_100"].add(name)
            driver = net.driver
            if driver is None:
                classes["data_drive_none"].add(name)
            elif driver[0] == "port":
                classes["data_drive_port"].add(name)
            elif driver[2] == "sru_tile" or driver[2].startswith("fakeram"):
                classes["data_drive_macro"].add(name)
            else:
                classes[f"data_drive_{drive_class(driver[2])}"].add(name)

        references = reference_paths(args.reference, nets, pin_net, clock)
        inputs = port_inputs(nets, set(CLOCK_PORTS) | set(UNTIMED_INPUTS))
        if args.reference:
            classes["port_reference"] = references
        classes["port_inputs"] = inputs
        classes["port"] = references | inputs
    except (OSError, ValueError, KeyError, ClassError) as error:
        sys.exit(f"net classes: {error}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "classes.txt"), "w") as table:
        table.write(f"{'class':26s} {'nets':>6s} {'coupling fF':>12s} {'ground fF':>10s} {'wire um':>10s}\n")
        for name in sorted(classes):
            members = sorted(classes[name])
            if not members:
                continue
            with open(os.path.join(args.out, f"{name}.nets"), "w") as listing:
                listing.writelines(f"{member}\n" for member in members)
            coupling = sum(nets[member].coupling for member in members)
            ground = sum(nets[member].ground for member in members)
            wire = sum(sum(routes[member][0].values()) for member in members)
            table.write(f"{name:26s} {len(members):6d} {coupling:12.1f} {ground:10.1f} {wire:10.0f}\n")
    if args.clock_drivers:
        try:
            write_driver_table(args.out, nets, clock)
        except (OSError, ClassError) as error:
            sys.exit(f"net classes: {error}")
    for cell, pin in sorted(passed):
        print(f"net classes: clock ends at {cell}/{pin}, counted as logic")
    print(f"net classes: {len(nets)} nets, {len(clock)} clock nets, {len(classes)} classes in {args.out}")


if __name__ == "__main__":
    main()
