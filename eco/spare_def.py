"""Components of a DEF, as the spare cell checks and map read them."""

import re
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_")
REGISTER = re.compile(r"^(SDFH|DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Component:
    def __init__(self, name, cell, x, y, orient):
        self.name = name
        self.cell = cell
        self.x = x
        self.y = y
        self.orient = orient


def read_components(path):
    """Returns the units per micron and the placed components of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            continue
        name = words[1].replace("\\", "")
        components.append(Component(name, words[2], int(place.group(1)) / scale,
                                    int(place.group(2)) / scale, place.group(3)))
    return components


def clock_nets(path):
    """Returns the net on the CLK pin of every spare clock gate of a DEF."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head:
            continue
        for instance in re.findall(r"\( (spare_\d+_gate_\d+) CLK \)", statement):
            nets[instance] = head.group(1).replace("\\", "")
    return nets


def group_of(component):
    match = SPARE.match(component.name)
    return int(match.group(1)) if match else None


def is_register(component):
    return bool(REGISTER.match(component.cell)) and group_of(component) is None


def is_logic(component):
    """A standard cell of the level itself: no tap, fill or macro."""
    return "_ASAP7_" in component.cell and not PHYSICAL.match(component.cell)
