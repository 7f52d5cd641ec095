#!/usr/bin/env python3
"""Finds the nets of a flat gate-level netlist that compute given functions
of its registers, by simulating the combinational logic on random states."""

import argparse
import gzip
import random
import re
import sys

PATTERNS = 4096


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "ONES", expression)
    return compile(expression.strip(), "<function>", "eval")


# Netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    body = text[text.find(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            connections[pin] = net.strip()
        instances.append((match.group(1), match.group(2).lstrip("\\").strip(), connections))
    return instances, assigns


def net_name(net):
    return net.lstrip("\\").strip()


def simulate(instances, assigns, cells, seed, fixed):
    """Values of every net over PATTERNS random states. fixed maps a register
    instance to the value of its Q over the patterns."""
    mask = (1 << PATTERNS) - 1
    rng = random.Random(seed)
    values = {"1'b0": 0, "1'b1": mask}
    drivers = {}
    pending = []
    for master, name, connections in instances:
        sequential, pins = cells.get(master, (True, {}))
        outputs = [pin for pin in connections
                   if pins.get(pin, ("output", None))[0] == "output"]
        if sequential or master not in cells:
            for pin in outputs:
                net = net_name(connections[pin])
                if name in fixed:
                    value = fixed[name]
                    values[net] = value if pin == "Q" else ~value & mask
                else:
                    values[net] = rng.getrandbits(PATTERNS)
            continue
        for pin in outputs:
            drivers[net_name(connections[pin])] = (master, name, connections, pin)
        pending.append((master, name, connections))
    for left, right in assigns:
        drivers[net_name(left)] = ("assign", right, None, None)

    functions = {}
    sys.setrecursionlimit(100000)

    def value_of(net):
        if net in values:
            return values[net]
        if net not in drivers:
            values[net] = rng.getrandbits(PATTERNS)
            return values[net]
        master, name, connections, pin = drivers[net]
        if master == "assign":
            values[net] = value_of(net_name(name))
            return values[net]
        key = (master, pin)
        if key not in functions:
            functions[key] = compile_function(cells[master][1][pin][1])
        inputs = {}
        for input_pin, input_net in connections.items():
            if cells[master][1].get(input_pin, ("output",))[0] == "input":
                inputs[input_pin] = value_of(net_name(input_net))
        values[net] = eval(functions[key], {"ONES": mask}, {"v": inputs}) & mask
        return values[net]

    for net in list(drivers):
        value_of(net)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", required=True,
                        help="Python file defining patterns(rng) and targets(q)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", help="Tcl file that sets net_of(TARGET)")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    definitions = {}
    with open(args.targets) as handle:
        exec(compile(handle.read(), args.targets, "exec"), definitions)

    rng = random.Random(args.seed)
    registers = [name for master, name, _ in instances
                 if master in cells and cells[master][0]]
    states = [definitions["pattern"](rng) for _ in range(PATTERNS)]
    fixed = {}
    for name in registers:
        key = re.sub(r"\$_\w+$", "", name)
        if key in states[0]:
            value = 0
            for index, state in enumerate(states):
                value |= state[key] << index
            fixed[name] = value
    print(f"net function: {len(instances)} cells, {len(registers)} registers, "
          f"{len(fixed)} registers set by the patterns, {PATTERNS} patterns")

    values = simulate(instances, assigns, cells, args.seed, fixed)
    mask = (1 << PATTERNS) - 1
    found = {}
    failed = False
    for target, function in definitions["targets"].items():
        expected = 0
        for index, state in enumerate(states):
            expected |= (1 if function(state) else 0) << index
        ones = bin(expected).count("1")
        if ones in (0, PATTERNS):
            print(f"net function: {target} is constant over the patterns")
            failed = True
            continue
        true = sorted(net for net, value in values.items() if value == expected)
        inverted = sorted(net for net, value in values.items() if value == ~expected & mask)
        print(f"net function: {target}: {ones} of {PATTERNS} patterns high, "
              f"nets {' '.join(true) or '-'}, inverted {' '.join(inverted) or '-'}")
        found[target] = (true, inverted)

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# written by eco/net_function.py\n")
            for target, (true, inverted) in found.items():
                handle.write(f"set net_true({target}) {{{' '.join(true)}}}\n")
                handle.write(f"set net_inverted({target}) {{{' '.join(inverted)}}}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
