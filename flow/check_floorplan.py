#!/usr/bin/env python3
"""Holds a level's DEF and flow settings to its floorplan and scan targets.

Each level has its targets in LEVELS and a list of checks. A check returns a
list of faults, and any fault makes the script exit with 1. A file that can't
be read is a fault too.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

LEVELS = {
    "sru_tile": {
        "utilization": (0.60, 0.05),
        "layers": ("M1", "M6"),
        "supply_layers": {"M6"},
        "sides": {"INPUT": "north", "OUTPUT": "south"},
        "west_share": 0.4,
        "chains": 8,
        "port_register_um": 12.0,
    },
}

REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")


# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


# Readers

def read_lef_sizes(paths):
    """Width and height of every macro and site."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    statements = []
    inside = False
    words = []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = re.match(rf"\s*{section}\b", line) is not None
                continue
            if re.match(rf"\s*END\s+{section}\b", line):
                break
            words += line.split()
            if words and words[-1] == ";":
                statements.append(words[:-1])
                words = []
    return statements


class Layout:
    def __init__(self, path):
        self.path = path
        with open(path) as text:
            head = text.read(200000)
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", head, re.M)
        self.components = {}
        self.places = {}
        for words in def_statements(path, "COMPONENTS"):
            self.components[words[1]] = words[2]
            for status in ("PLACED", "FIXED"):
                if status in words:
                    index = words.index(status)
                    self.places[words[1]] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
        self.pins = []
        for words in def_statements(path, "PINS"):
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "box": None}
            rect = None
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                    if rect is None:
                        rect = [int(words[index + value]) for value in (3, 4, 7, 8)]
                elif word in ("PLACED", "FIXED", "COVER") and pin["box"] is None and rect:
                    x, y = int(words[index + 2]), int(words[index + 3])
                    a, b, c, d = ORIENTS[words[index + 5]]
                    xs = [x + a * rect[i] + b * rect[j] for i, j in ((0, 1), (2, 3))]
                    ys = [y + c * rect[i] + d * rect[j] for i, j in ((0, 1), (2, 3))]
                    pin["box"] = [min(xs) / self.dbu, min(ys) / self.dbu, max(xs) / self.dbu, max(ys) / self.dbu]
            self.pins.append(pin)
        self.nets = {}
        for words in def_statements(path, "NETS"):
            terms = []
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = terms
        self.special_layers = set()
        for words in def_statements(path, "SPECIALNETS"):
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and layer_number(words[index + 1]):
                    self.special_layers.add(words[index + 1])

    def core_area(self, sizes):
        area = 0.0
        for site, count_x, count_y in self.rows:
            width, height = sizes[site]
            area += int(count_x) * int(count_y) * width * height
        return area


# Checks

def check_utilization(layout, settings, target, lef_sizes):
    wanted, tolerance = target["utilization"]
    missing = sorted({master for master in layout.components.values() if master not in lef_sizes})
    if missing:
        return [f"no LEF size for {len(missing)} masters, such as {missing[0]}"]
    cells = sum(lef_sizes[master][0] * lef_sizes[master][1] for master in layout.components.values())
    core = layout.core_area(lef_sizes)
    utilization = cells / core
    print(f"utilization {100 * utilization:.1f}% ({cells:.0f} of {core:.0f} um2)")
    if abs(utilization - wanted) > tolerance:
        return [f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points of {100 * wanted:.0f}%"]
    return []


def check_outline(layout, settings, target, lef_sizes):
    faults = []
    for name in ("DIE_AREA", "CORE_AREA"):
        if name not in settings:
            faults.append(f"the settings give no {name}")
    if faults:
        return faults
    die = [float(value) for value in settings["DIE_AREA"].split()]
    if any(abs(a - b) > 0.001 for a, b in zip(die, layout.die)):
        faults.append(f"die {layout.die} is not the outline {die}")
    print(f"die {layout.die[2] - layout.die[0]:.3f} x {layout.die[3] - layout.die[1]:.3f} um")
    return faults


def check_layers(layout, settings, target, lef_sizes):
    low, high = (layer_number(name) for name in target["layers"])
    faults = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        for layer in settings.get(name, "").split():
            if not low <= layer_number(layer) <= high:
                faults.append(f"{name} names {layer}, outside {target['layers'][0]}-{target['layers'][1]}")
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            faults.append(f"the settings give no {name}")
    used = set(layout.special_layers)
    for pin in layout.pins:
        used |= pin["layers"]
    for layer in sorted(used):
        if not low <= layer_number(layer) <= high:
            faults.append(f"the layout uses {layer}, outside {target['layers'][0]}-{target['layers'][1]}")
    supply_pins = [pin for pin in layout.pins if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        faults.append("the layout has no supply pins")
    for pin in supply_pins:
        if pin["layers"] - target["supply_layers"]:
            faults.append(f"supply pin {pin['name']} lies on {sorted(pin['layers'])}")
    print(f"layers in use {sorted(used, key=layer_number)}, routing "
          f"{settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}")
    return faults


def check_pins(layout, settings, target, lef_sizes):
    west, south, east, north = layout.die
    west_end = west + target["west_share"] * (east - west)
    faults = []
    placed = 0
    for pin in layout.pins:
        if pin["use"] != "SIGNAL":
            continue
        side = target["sides"].get(pin["direction"])
        if pin["box"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        left, bottom, right, top = pin["box"]
        on = {"north": abs(top - north) < 1e-3, "south": abs(bottom - south) < 1e-3}
        if side is None or not on.get(side):
            faults.append(f"pin {pin['name']} ({pin['direction']}) at ({left:.3f}, {bottom:.3f}) "
                          f"is not on the {side} edge")
        elif left < west - 1e-3 or right > west_end + 1e-3:
            faults.append(f"pin {pin['name']} at x {left:.3f} to {right:.3f} lies outside the west "
                          f"{100 * target['west_share']:.0f}% of its edge ({west:.3f} to {west_end:.3f})")
        placed += 1
    print(f"{placed} signal pins, inputs north and outputs south, west of x {west_end:.3f}")
    return faults


def connections(layout):
    loads = defaultdict(list)
    net_of = {}
    port_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net
                loads[net].append((inst, pin))
    return loads, net_of, port_net


def check_port_registers(layout, settings, target, lef_sizes):
    """Each input is registered, and each output leaves a register, near its pin."""
    loads, net_of, port_net = connections(layout)
    drivers = {}
    for (inst, pin), net in net_of.items():
        if pin in ("Y", "QN"):
            drivers[net] = (inst, pin)

    def centre(inst):
        x, y = layout.places[inst]
        width, height = lef_sizes[layout.components[inst]]
        return x + width / 2, y + height / 2

    def input_registers(net):
        # through buffers and inverters, and one gate for a synchronous reset
        found, seen, todo = [], set(), [(net, 1)]
        while todo:
            current, gates = todo.pop()
            if (current, gates) in seen:
                continue
            seen.add((current, gates))
            for inst, pin in loads[current]:
                master = layout.components[inst]
                if SCAN_FLOP.match(master):
                    if pin == "D":
                        found.append(inst)
                elif (inst, "Y") in net_of and (REPEATER.match(master) or gates):
                    todo.append((net_of[(inst, "Y")], gates if REPEATER.match(master) else gates - 1))
        return found

    def output_register(net):
        while net in drivers:
            inst, pin = drivers[net]
            if SCAN_FLOP.match(layout.components[inst]):
                return inst
            if not REPEATER.match(layout.components[inst]) or (inst, "A") not in net_of:
                return None
            net = net_of[(inst, "A")]
        return None

    faults = []
    worst = 0.0
    for pin in layout.pins:
        if pin["use"] != "SIGNAL" or re.match(r"^(clk|scan_)", pin["name"]) or pin["box"] is None:
            continue
        x = (pin["box"][0] + pin["box"][2]) / 2
        y = (pin["box"][1] + pin["box"][3]) / 2
        net = port_net.get(pin["name"])
        registers = input_registers(net) if pin["direction"] == "INPUT" else [output_register(net)]
        if not registers or None in registers:
            faults.append(f"port {pin['name']} has no register of its own")
            continue
        for register in registers:
            register_x, register_y = centre(register)
            distance = abs(register_x - x) + abs(register_y - y)
            worst = max(worst, distance)
            if distance > target["port_register_um"]:
                faults.append(f"port {pin['name']} is registered {distance:.1f} um from its pin, at {register}")
    print(f"port registers at most {worst:.1f} um from their pins")
    return faults


def check_chains(layout, settings, target, lef_sizes):
    loads, net_of, port_net = connections(layout)

    def next_links(net):
        """Scan inputs and ports that a net reaches, through repeaters."""
        inputs, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [port for port, where in port_net.items() if where == current]
            for inst, pin in loads[current]:
                master = layout.components.get(inst, "")
                if SCAN_FLOP.match(master) and pin == "SI":
                    inputs.append(inst)
                elif REPEATER.match(master) and pin == "A" and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
        return inputs, ports

    faults = []
    flops = {inst for inst, master in layout.components.items() if SCAN_FLOP.match(master)}
    plain = [inst for inst, master in layout.components.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    if plain:
        faults.append(f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    chained = set()
    lengths = []
    for index in range(target["chains"]):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in port_net or end not in port_net:
            faults.append(f"chain {index} has no {start} or {end} on a net")
            continue
        net, length = port_net[start], 0
        while True:
            inputs, ports = next_links(net)
            if end in ports and not inputs:
                break
            if len(inputs) != 1:
                faults.append(f"chain {index} breaks after {length} flops: {len(inputs)} scan inputs follow")
                break
            flop = inputs[0]
            if flop in chained:
                faults.append(f"chain {index} meets {flop} a second time")
                break
            chained.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"chain {index} ends at {flop}, whose QN is open")
                break
        lengths.append(length)
    left = flops - chained
    if left:
        faults.append(f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")
    print(f"{target['chains']} chains of {lengths} flops, {len(chained)} of {len(flops)} scan flops")
    return faults


CHECKS = [check_outline, check_utilization, check_layers, check_pins, check_port_registers, check_chains]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF of the level")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", nargs="*", help="LEF files for cell sizes (default: the platform's)")
    args = parser.parse_args()

    try:
        layout = Layout(args.layout)
        settings = read_settings(args.config)
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
            lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
            lefs.append(f"{platform}/lef/asap7_tech_1x_201209.lef")
        lef_sizes = read_lef_sizes(lefs)
        design = re.search(r"^DESIGN\s+(\S+)", open(args.layout).read(4000), re.M).group(1)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        sys.exit(f"check floorplan: can't read the inputs: {error}")
    if design not in LEVELS:
        sys.exit(f"check floorplan: no targets for {design}")

    faults = []
    for check in CHECKS:
        faults += [f"{check.__name__[6:]}: {fault}" for fault in check(layout, settings, LEVELS[design], lef_sizes)]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check floorplan: {design} {'fails' if faults else 'passes'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
