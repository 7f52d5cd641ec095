"""Components and nets of a DEF, as the spare cell checks and map read them."""

import re
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_")
REGISTER = re.compile(r"^(SDFH|DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")

# Output pins of the kit's cells. The DEF gives no pin directions, and the
# kit names its outputs alike in every cell.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

# Instance name of a port in a net's connections
PORT = "PIN"


class Component:
    def __init__(self, name, cell, x, y, orient):
        self.name = name
        self.cell = cell
        self.x = x
        self.y = y
        self.orient = orient


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path} has no {name} section")
    return found.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Returns the placed components of a DEF and its nets, each net as a
    list of (instance, pin), with PORT as the instance of a port."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path} has no units")
    scale = float(units.group(1))

    components = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            continue
        components.append(Component(unescape(words[1]), words[2], int(place.group(1)) / scale,
                                    int(place.group(2)) / scale, place.group(3)))

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = re.match(r"\s*- (\S+)", head)
        if not name:
            continue
        nets[unescape(name.group(1))] = [(unescape(instance), pin)
                                         for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return components, nets


def spare_group(name):
    match = SPARE.match(name)
    return int(match.group(1)) if match else None


def group_of(component):
    return spare_group(component.name)


def is_register(component, used=()):
    """A register of the level's logic, spare flops that a fix took included."""
    if not REGISTER.match(component.cell):
        return False
    return group_of(component) is None or component.name in used


def is_logic(component):
    """A standard cell of the level itself: no tap, fill or macro."""
    return "_ASAP7_" in component.cell and not PHYSICAL.match(component.cell)


def spare_pins(components, nets):
    """The (pin, net) pairs of every spare cell."""
    spares = {c.name for c in components if group_of(c) is not None}
    pins = {name: [] for name in spares}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                pins[instance].append((pin, net))
    return pins


def clock_nets(components, nets):
    """The net on the CLK pin of every spare clock gate."""
    pins = spare_pins(components, nets)
    return {c.name: net for c in components if group_of(c) is not None and CLOCK_GATE.match(c.cell)
            for pin, net in pins[c.name] if pin == "CLK"}


def wiring(net, nets, masters, outputs, members):
    """Nets of a tie or gated clock net and of the repeaters that the flow
    put on it, and the first pin on them outside the group, if any."""
    tree, through, todo, outside = set(), set(), [net], None
    while todo:
        current = todo.pop()
        if current in tree:
            continue
        tree.add(current)
        for instance, pin in nets[current]:
            if instance in members or (instance in through and pin in OUTPUT_PINS):
                continue
            if pin == "A" and spare_group(instance) is None and REPEATER.match(masters.get(instance, "")):
                through.add(instance)
                todo.extend(outputs.get(instance, []))
            elif outside is None:
                outside = (instance, pin)
    return tree, outside


def spare_use(components, nets):
    """Spare cells that a fix has taken into logic, each with the connection
    that shows it.

    A group's own wiring is the nets that its tie cells and its clock gate
    drive, with the repeaters that the flow put on them (a clock gate's
    output gets a tree of its own). A cell is used when one of its inputs
    is on another net, or when its output reaches a pin outside that
    wiring: on its own wiring a pin of another instance than the group's or
    a port, on any other net any pin at all. The CLK pin of the clock gate
    is left out, because it is joined to the clock tree when the group is
    placed.
    """
    pins = spare_pins(components, nets)
    spares = [c for c in components if group_of(c) is not None]
    members = {}
    for cell in spares:
        members.setdefault(group_of(cell), set()).add(cell.name)
    masters = {c.name: c.cell for c in components}
    outputs = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in OUTPUT_PINS and REPEATER.match(masters.get(instance, "")):
                outputs.setdefault(instance, []).append(net)

    # Own wiring of each group, and the roots that reach outside it
    own = {group: set() for group in members}
    used = {}
    for cell in spares:
        if not (TIE.match(cell.cell) or CLOCK_GATE.match(cell.cell)):
            continue
        group = group_of(cell)
        for pin, net in pins[cell.name]:
            if pin not in OUTPUT_PINS:
                continue
            tree, outside = wiring(net, nets, masters, outputs, members[group])
            own[group] |= tree
            if outside and cell.name not in used:
                instance, load = outside
                used[cell.name] = f"{pin} reaches " + (f"port {load}" if instance == PORT else f"{instance}/{load}")

    for cell in spares:
        group = group_of(cell)
        if cell.name in used:
            continue
        for pin, net in sorted(pins[cell.name]):
            if pin in OUTPUT_PINS:
                if net in own[group]:
                    continue
                loads = [(instance, load) for instance, load in nets[net] if (instance, load) != (cell.name, pin)]
                if loads:
                    instance, load = loads[0]
                    used[cell.name] = f"{pin} drives " + (f"port {load}" if instance == PORT else f"{instance}/{load}")
                    break
            elif CLOCK_GATE.match(cell.cell) and pin == "CLK":
                continue
            elif net not in own[group]:
                used[cell.name] = f"{pin} on {net}"
                break
    return used
