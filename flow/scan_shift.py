#!/usr/bin/env python3
"""Scan shift of a placed or routed netlist, traced and then simulated."""

import argparse
import fnmatch
import glob
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REPEATER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^\d*'[bBoOdDhH][0-9a-fA-F_]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")

# Bits shifted through each chain beyond its length
EXTRA_BITS = 64


class Netlist:
    """Ports, cells and connections of one flat module."""

    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        statements = self.statements(tokens, top)
        for statement in statements:
            self.read_statement(statement)
        self.loads = defaultdict(list)
        self.driver = {}
        for (cell, pin), net in self.pins.items():
            net = self.resolve(net)
            if pin in OUTPUT_PINS:
                self.driver[net] = (cell, pin)
            else:
                self.loads[net].append((cell, pin))
        self.port_net = {}
        for name, (direction, width) in self.ports.items():
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[1], width[0] + 1)]
            for bit in bits:
                self.port_net[bit] = self.resolve(bit)
        self.output_nets = {net for bit, net in self.port_net.items()
                            if self.ports[bit.split("[")[0]][0] == "output"}

    @staticmethod
    def statements(tokens, top):
        inside = False
        current = []
        for token in tokens:
            if not inside:
                current.append(token)
                if len(current) >= 2 and current[-2] == "module" and current[-1].lstrip("\\") == top:
                    inside = True
                    current = ["module"]
                continue
            if token == "endmodule":
                return
            if token == ";":
                yield current
                current = []
            else:
                current.append(token)
        if not inside:
            raise ValueError(f"no module {top}")
        raise ValueError(f"module {top} has no endmodule")

    @staticmethod
    def expression(tokens):
        """A net or a bit of a bus as one name, else None."""
        if len(tokens) == 1:
            return tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{tokens[0]}[{tokens[2]}]"
        return None

    def read_statement(self, words):
        if not words or words[0] == "module":
            return
        if words[0] in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            if words[0] != "wire":
                for name in names:
                    if name != ",":
                        self.ports[name] = (words[0], width)
            return
        if words[0] == "assign":
            equal = words.index("=")
            left = self.expression(words[1:equal])
            right = self.expression(words[equal + 1:])
            if left and right:
                self.aliases[left] = right
            return
        master, name = words[0], words[1]
        self.cells[name] = master
        index = 2
        while index < len(words):
            if words[index] == "." and index + 2 < len(words):
                pin = words[index + 1]
                depth, end = 0, index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                net = self.expression(words[index + 3:end])
                if net is not None:
                    self.pins[(name, pin)] = net
                index = end + 1
            else:
                index += 1

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def next_links(netlist, net):
    """Scan inputs and output ports that a net reaches through repeaters."""
    links, todo, seen = [], [(net, 0)], set()
    while todo:
        current, inversions = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        links += [("port", port, inversions) for port, where in netlist.port_net.items()
                  if where == current and netlist.ports[port.split("[")[0]][0] == "output"]
        for cell, pin in netlist.loads[current]:
            master = netlist.cells[cell]
            if SCAN_FLOP.match(master) and pin == "SI":
                links.append(("flop", cell, inversions))
            elif REPEATER.match(master) and pin == "A" and (cell, "Y") in netlist.pins:
                flip = 1 if INVERTER.match(master) else 0
                todo.append((netlist.resolve(netlist.pins[(cell, "Y")]), inversions + flip))
    return links


def unchained(cell, patterns):
    """A cell that the caller leaves off the chains, by its own name."""
    leaf = re.split(r"[./]", cell.lstrip("\\"))[-1]
    return any(fnmatch.fnmatchcase(leaf, pattern) for pattern in patterns)


def tied(netlist, cell, pin):
    """A pin on a constant or on a net that a tie cell drives."""
    net = netlist.pins.get((cell, pin))
    if net is None:
        return False
    net = netlist.resolve(net)
    driver = netlist.driver.get(net)
    return bool(CONSTANT.match(net)) or (driver is not None and bool(TIE_CELL.match(netlist.cells[driver[0]])))


def drives(netlist, net):
    return bool(netlist.loads.get(net)) or net in netlist.output_nets


def clocked_cells(netlist, net):
    """Cells that a clock net reaches through repeaters, and whether it
    reaches an output port."""
    cells, todo, seen, port = [], [net], set(), False
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        port = port or current in netlist.output_nets
        for cell, pin in netlist.loads.get(current, []):
            if REPEATER.match(netlist.cells[cell]) and pin == "A" and (cell, "Y") in netlist.pins:
                todo.append(netlist.resolve(netlist.pins[(cell, "Y")]))
            else:
                cells.append(cell)
    return cells, port


def spare_use(netlist, patterns):
    """Scan flops and clock gates whose names match, split into those that
    stand unused and those that a fix took into logic, with the reason.

    A flop stands unused while D, SI and SE are tied and no output drives a
    load or a port. A clock gate stands unused while ENA and SE are tied and
    its gated clock reaches only flops whose names match.
    """
    unused, used = set(), {}
    for cell, master in sorted(netlist.cells.items()):
        if not unchained(cell, patterns):
            continue
        if SCAN_FLOP.match(master):
            loose = [pin for pin in ("D", "SI", "SE") if not tied(netlist, cell, pin)]
            outputs = [(pin, netlist.resolve(netlist.pins[(cell, pin)])) for pin in sorted(OUTPUT_PINS)
                       if (cell, pin) in netlist.pins]
            driving = [(pin, net) for pin, net in outputs if drives(netlist, net)]
            if loose:
                used[cell] = f"{', '.join(loose)} not tied"
            elif driving:
                pin, net = driving[0]
                loads = netlist.loads.get(net)
                used[cell] = f"{pin} drives " + (f"{loads[0][0]}/{loads[0][1]}" if loads else "an output port")
            else:
                unused.add(cell)
        elif CLOCK_GATE.match(master):
            loose = [pin for pin in ("ENA", "SE") if not tied(netlist, cell, pin)]
            clocked, port = [], False
            if (cell, "GCLK") in netlist.pins:
                clocked, port = clocked_cells(netlist, netlist.resolve(netlist.pins[(cell, "GCLK")]))
            others = [load for load in clocked
                      if not (SCAN_FLOP.match(netlist.cells[load]) and unchained(load, patterns))]
            if loose:
                used[cell] = f"{', '.join(loose)} not tied"
            elif others or port:
                used[cell] = f"GCLK clocks {others[0] if others else 'a port'}"
            else:
                unused.add(cell)
    return unused, used


def trace(netlist, chains, spared=frozenset()):
    """Each chain from scan_in[k], with its flops and inversions, and the faults."""
    faults = []
    traced = {}
    chained = set()
    for index in range(chains):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in netlist.port_net or end not in netlist.port_net:
            faults.append(f"chain {index}: no port {start} or {end}")
            continue
        net, flops, inversions = netlist.port_net[start], [], 0
        while True:
            links = next_links(netlist, net)
            flops_next = [link for link in links if link[0] == "flop"]
            ports_next = [link for link in links if link[0] == "port"]
            if ports_next and not flops_next:
                port = ports_next[0][1]
                inversions += ports_next[0][2]
                if port != end:
                    faults.append(f"chain {index}: ends at {port} after {len(flops)} flops")
                else:
                    traced[index] = (flops, inversions)
                break
            if len(flops_next) != 1:
                faults.append(f"chain {index}: breaks after {len(flops)} flops, "
                              f"{len(flops_next)} scan inputs follow")
                break
            flop = flops_next[0][1]
            if flop in chained:
                faults.append(f"chain {index}: meets {flop} a second time after {len(flops)} flops")
                break
            chained.add(flop)
            flops.append(flop)
            inversions += flops_next[0][2] + 1
            if (flop, "QN") not in netlist.pins:
                faults.append(f"chain {index}: ends at {flop}, whose QN is open")
                break
            net = netlist.resolve(netlist.pins[(flop, "QN")])

    scan_flops = {cell for cell, master in netlist.cells.items()
                  if SCAN_FLOP.match(master) and cell not in spared}
    left = scan_flops - chained
    if left:
        faults.append(f"{len(left)} of {len(scan_flops)} scan flops are in no chain, such as {sorted(left)[0]}")
    return traced, faults, len(scan_flops)


def check_scan_enable(netlist, spared=frozenset()):
    """Every scan flop and clock gate takes scan_en, through repeaters that keep its sense."""
    faults = []
    if "scan_en" not in netlist.port_net:
        return ["no port scan_en"]
    source = netlist.port_net["scan_en"]
    for cell, master in sorted(netlist.cells.items()):
        if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)) or cell in spared:
            continue
        net = netlist.resolve(netlist.pins.get((cell, "SE"), ""))
        inversions = 0
        for _ in range(64):
            if net == source:
                break
            driver = netlist.driver.get(net)
            if driver is None or not REPEATER.match(netlist.cells[driver[0]]):
                break
            inversions += 1 if INVERTER.match(netlist.cells[driver[0]]) else 0
            net = netlist.resolve(netlist.pins.get((driver[0], "A"), ""))
        if net != source or inversions % 2:
            faults.append(f"SE of {cell} ({master}) does not follow scan_en")
    return faults[:10] + ([f"and {len(faults) - 10} more SE faults"] if len(faults) > 10 else [])


def bench(top, netlist, lengths, parities, patterns):
    chains = len(lengths)
    cycles = max(length + len(pattern) - 1 for length, pattern in zip(lengths, patterns))
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        "  reg clk = 1'b0;",
        f"  reg [{chains - 1}:0] scan_in = '0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  integer mismatches [0:{chains - 1}];",
        f"  integer checked [0:{chains - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer passed;",
        "  integer failed;",
        "",
    ]
    for index, pattern in enumerate(patterns):
        lines.append(f"  reg [0:{len(pattern) - 1}] pattern_{index} = {len(pattern)}'b{pattern};")
    lines.append("")

    connections = []
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  initial begin")
    lines.append(f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin")
    lines.append("      mismatches[chain] = 0;")
    lines.append("      checked[chain] = 0;")
    lines.append("    end")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, pattern in enumerate(patterns):
        lines.append(f"      scan_in[{index}] = cycle < {len(pattern)} ? pattern_{index}[cycle] : 1'b0;")
    lines.append("      #5 clk = 1'b1;")
    lines.append("      #4;")
    for index, (length, parity, pattern) in enumerate(zip(lengths, parities, patterns)):
        first = length - 1
        lines.append(f"      if (cycle >= {first} && cycle - {first} < {len(pattern)}) begin")
        lines.append(f"        checked[{index}] = checked[{index}] + 1;")
        lines.append(f"        if (scan_out[{index}] !== (pattern_{index}[cycle - {first}] ^ 1'b{parity})) begin")
        lines.append(f"          if (mismatches[{index}] < 3)")
        lines.append(f"            $display(\"chain {index}: bit %0d of the pattern leaves as %b in cycle %0d\","
                     f" cycle - {first}, scan_out[{index}], cycle);")
        lines.append(f"          mismatches[{index}] = mismatches[{index}] + 1;")
        lines.append("        end")
        lines.append("      end")
    lines.append("      #1 clk = 1'b0;")
    lines.append("    end")
    lines.append("    passed = 0;")
    lines.append("    failed = 0;")
    lines.append(f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin")
    lines.append("      if (mismatches[chain] == 0 && checked[chain] > 0) begin")
    lines.append("        passed = passed + 1;")
    lines.append("        $display(\"chain %0d: %0d bits shifted through\", chain, checked[chain]);")
    lines.append("      end else begin")
    lines.append("        failed = failed + 1;")
    lines.append("        $display(\"chain %0d: %0d of %0d bits wrong\", chain, mismatches[chain], checked[chain]);")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"scan shift: %0d passed, %0d failed\", passed, failed);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the level")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--chains", type=int, required=True, help="scan_in and scan_out bits")
    parser.add_argument("--lengths", help="flops of each chain, comma-separated (default: equal shares)")
    parser.add_argument("--work", required=True, help="folder for the testbench")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--models", help="the kit's cell models (default: the platform's verilog/stdcell)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unchained", action="append", default=[],
                        help="name pattern of cells left off the chains while they are unused, such as spare cells")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"scan shift: can't read {args.netlist}: {error}")

    # Unused spares
    # A matching cell that a fix took into logic is chained and checked as
    # any other, so the pattern cannot hide a flop that was left off a chain.
    spared, used = spare_use(netlist, args.unchained)
    if args.unchained:
        print(f"left off the chains by name ({', '.join(args.unchained)}): {len(spared)} unused flops and "
              f"clock gates, {len(used)} used and checked")
        for cell, reason in sorted(used.items()):
            print(f"used: {cell} ({netlist.cells[cell]}), {reason}")

    # Trace
    traced, faults, total = trace(netlist, args.chains, spared)
    faults += check_scan_enable(netlist, spared)
    if args.lengths:
        lengths = [int(word) for word in args.lengths.split(",")]
        if len(lengths) != args.chains:
            sys.exit(f"scan shift: {len(lengths)} lengths for {args.chains} chains")
    else:
        # The stitch gives the flops to the chains in equal shares
        lengths = [(index + 1) * total // args.chains - index * total // args.chains
                   for index in range(args.chains)]
    parities = []
    for index, length in enumerate(lengths):
        if index in traced:
            flops, inversions = traced[index]
            if len(flops) != length:
                faults.append(f"chain {index}: {len(flops)} flops, where {length} are expected")
            parities.append(inversions % 2)
        else:
            parities.append(length % 2)
        if index in traced:
            count, inverted = len(traced[index][0]), traced[index][1] % 2
            summary = f"{count} flops, {'inverted' if inverted else 'not inverted'} at scan_out"
        else:
            summary = "broken"
        print(f"chain {index}: {summary}, {length} expected")

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "chains.txt"), "w") as order:
        for index, (flops, inversions) in sorted(traced.items()):
            order.write(f"chain {index} scan_in[{index}] {' '.join(flops)} scan_out[{index}]\n")

    # Testbench
    # The kit's models cover RVT cells alone. LVT and SLVT twins have the
    # same function, so the simulated copy takes the RVT cell for each.
    models = args.models or os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "verilog", "stdcell")
    model_files = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*_RVT_TT_*.v")))
    model_files.append(os.path.join(models, "empty.v"))
    if not all(os.path.exists(path) for path in model_files) or len(model_files) < 2:
        sys.exit(f"scan shift: no cell models in {models}")
    text = open(args.netlist).read()
    text = re.sub(r"^(\s*\w+?_ASAP7_75t_)(SL|L)(\s)", r"\1R\3", text, flags=re.M)
    simulated = os.path.join(args.work, "netlist.v")
    open(simulated, "w").write(text)

    draw = random.Random(args.seed)
    patterns = ["".join(draw.choice("01") for _ in range(length + EXTRA_BITS)) for length in lengths]
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    open(testbench, "w").write(bench(args.top, netlist, lengths, parities, patterns))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as files:
        files.write("\n".join(model_files + [simulated, testbench]) + "\n")

    # Simulation
    command = shlex.split(args.simulator) + [file_list, "scan_shift_tb"]
    log = os.path.join(args.work, "simulation.log")
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"scan shift: the simulator did not start: {error}")
    open(log, "w").write(run.stdout + run.stderr)
    shifted = [line for line in run.stdout.splitlines() if line.startswith("chain ")]
    print("\n".join(f"simulation: {line}" for line in shifted))
    result = re.search(r"^scan shift: (\d+) passed, (\d+) failed$", run.stdout, re.M)
    if run.returncode != 0 or result is None:
        faults.append(f"the simulation did not finish (exit {run.returncode}), see {log}")
    elif int(result.group(1)) != args.chains or int(result.group(2)):
        faults.append(f"the simulation shifted {result.group(1)} of {args.chains} chains intact")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan shift: {args.top} {'fails' if faults else 'passes'}, "
          f"{args.chains} chains of {total} scan flops")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
