#!/usr/bin/env python3
"""The top's own power by class of cell, and its nets' wire and pin capacitance, from a sign-off's power run."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import net_classes  # noqa: E402
from cell_classes import table  # noqa: E402

PARTS = ("clock", "sequential", "combinational")
CLASSES = {
    "clock": ["trunk buffers", "taps", "tile clock drivers", "clock gates", "spare clock gates",
              "gate root buffers", "leaf buffers", "other clk buffers", "apb_pclk buffers"],
    "sequential": ["flops", "scan flops", "spare flops"],
    "combinational": ["hold cells", "repair buffers", "port buffers", "spare cells", "ties",
                      "rest of logic", "fill, decap and taps"],
}
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|split|fanout|max_cap|max_length|load_slew|slew|wire|clone|remap)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_FLOP = re.compile(r"^SDF")

# Capacitance session: every net's pin and wire capacitance as the timer
# sees them with the power run's libraries, parasitics and port loads
SESSION = r"""
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_PORTS)

set scene [sta::cmd_scene]
set out [open $::env(POWER_CAPS) w]
puts $out "net\tpin_ff\twire_ff"
foreach net [get_nets *] {
  set pin [expr { [$net pin_capacitance $scene max] * 1e15 }]
  set wire [expr { [$net wire_capacitance $scene max] * 1e15 }]
  puts $out [join [list [string map {\\ {}} [get_full_name $net]] $pin $wire] \t]
}
close $out
puts "power classes: capacitance of [llength [get_nets *]] nets written"
"""


def fail(message):
    print(f"Error: power classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def milliwatts(value):
    return f"{value:.3f}"


# Power run of the sign-off
def read_instances(path):
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the header is not {' '.join(header)}")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        try:
            found[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
        except ValueError:
            fail(f"{path}:{number}: a power that is no number")
    return found


def read_groups(power_folder):
    """Sign-off group of each instance: the later GROUP line wins, as in the
    sign-off, and macros are the cells of the macro libraries."""
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(f"{power_folder}/clocks.log"), re.M):
        groups[name] = group
    macros = set()
    for name in sorted(os.listdir(power_folder)):
        if re.match(r"^macro\d+\.lib$", name):
            macros |= set(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", read_text(f"{power_folder}/{name}"), re.M))
    if not groups or not macros:
        fail(f"{power_folder}: no GROUP lines in clocks.log or no macro libraries")
    return groups, macros


def power_inputs(power_folder):
    script = read_text(f"{power_folder}/power.tcl")
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    spef = re.search(r"^set ::so::spef \"(.*)\"$", script, re.M)
    if not libraries or not spef or not spef[1]:
        fail(f"{power_folder}/power.tcl names no libraries or no parasitics")
    return [path.strip('"') for path in libraries[1].split()], spef[1]


def check_figures(report, path):
    figures = report.get("figures", {})
    names = [f"{part}_power_mw" for part in PARTS + ("macro",)] + \
            [f"{kind}_power_mw" for kind in ("internal", "switching", "leakage")]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return figures


# Classes
def clock_classes(nets, pin_net):
    """Class of each cell that drives a clock net, by that net"""
    clock, _ = net_classes.trace_clocks(nets, net_classes.CLOCK_PORTS)
    main, _ = net_classes.trace_clocks(nets, ("clk",))
    gate_outputs = {name for name in clock
                    if nets[name].driver and net_classes.GATE.match(nets[name].driver[2])}
    found = {}
    for name, sinks in clock.items():
        instance, pin, cell = nets[name].driver or ("", "", "")
        if instance in ("", "port"):
            continue
        by_driver = net_classes.driver_class(nets[name], sinks)
        if net_classes.GATE.match(cell):
            kind = "spare clock gates" if SPARE.match(instance) else "clock gates"
        elif by_driver == "trunk":
            kind = "trunk buffers"
        elif by_driver == "taps":
            kind = "taps"
        elif by_driver == "tiles":
            kind = "tile clock drivers"
        elif name not in main:
            kind = "apb_pclk buffers"
        elif net_classes.REPEATER.match(cell) and pin_net.get((instance, "A")) in gate_outputs:
            kind = "gate root buffers"
        elif by_driver == "leaves":
            kind = "leaf buffers"
        else:
            kind = "other clk buffers"
        found.setdefault(instance, kind)
    return found, clock


def cell_class(name, cell, group, clocked):
    if group == "clock":
        return clocked.get(name, "unclassed clock cells")
    if group == "sequential":
        if SPARE.match(name):
            return "spare flops"
        return "scan flops" if SCAN_FLOP.match(cell) else "flops"
    if PHYSICAL.match(cell):
        return "fill, decap and taps"
    if HOLD.match(name):
        return "hold cells"
    if REPAIR.match(name):
        return "repair buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if SPARE.match(name):
        return "spare cells"
    if TIE.match(cell):
        return "ties"
    return "rest of logic"


# Capacitance
def run_session(pnr, database, libraries, spef, ports, folder):
    script = f"{folder}/power_classes_caps.tcl"
    caps = f"{folder}/power_classes_caps.tsv"
    log = f"{folder}/power_classes_caps.log"
    with open(script, "w") as handle:
        handle.write(SESSION)
    environment = dict(os.environ, POWER_LIBS=" ".join(libraries), POWER_DB=database, POWER_SPEF=spef,
                       POWER_PORTS=ports, POWER_CAPS=caps)
    with open(log, "w") as handle:
        done = subprocess.run(f"{pnr} {script}", shell=True, env=environment, stdout=handle,
                              stderr=subprocess.STDOUT)
    text = read_text(log)
    if done.returncode != 0 or "capacitance of" not in text:
        fail(f"the capacitance session failed; see {log}")
    # Every net of the parasitics must land on the database's
    if lost := re.search(r"\.spef line \d+, (.* not found)", text):
        fail(f"the parasitics do not fit the database ({lost[1]}); see {log}")
    found = {}
    for line in read_text(caps).splitlines()[1:]:
        name, pin, wire = line.split("\t")
        found[name] = (float(pin), float(wire))
    return found


def net_class(net, cell_classes, macros):
    instance, _, cell = net.driver or ("", "", "")
    if instance == "":
        return "undriven"
    if instance == "port":
        return "clock ports" if net.driver[1] in net_classes.CLOCK_PORTS else "input ports"
    if cell in macros:
        return "tile outputs" if cell == "sru_tile" else "SRAM outputs"
    return cell_classes[instance][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder (report.json, power/)")
    parser.add_argument("--db", help="final database of the same layout, for the capacitance session")
    parser.add_argument("--pnr", help="command that runs a timing session script, for the capacitance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = f"{args.signoff}/report.json"
    try:
        report = json.loads(read_text(report_path))
    except ValueError as error:
        fail(f"can't read {report_path}: {error}")
    figures = check_figures(report, report_path)
    power_folder = f"{args.signoff}/power"
    instances = read_instances(f"{power_folder}/instances.tsv")
    groups, macros = read_groups(power_folder)
    libraries, spef = power_inputs(power_folder)
    try:
        nets, pin_net = net_classes.read_spef(spef)
    except (OSError, ValueError, KeyError, net_classes.ClassError) as error:
        fail(f"can't read {spef}: {error}")
    clocked, clock_nets = clock_classes(nets, pin_net)

    # Cells by part and class
    classes = {}
    for name, (cell, _) in instances.items():
        if cell in macros:
            classes[name] = ("macro", "macro")
            continue
        group = groups.get(name, "combinational")
        if group not in PARTS:
            fail(f"{name} is in the sign-off group {group}")
        classes[name] = (group, cell_class(name, cell, group, clocked))
    unclassed = sorted(name for name, (_, kind) in classes.items() if kind == "unclassed clock cells")
    untimed = sorted(name for name in clocked if classes.get(name, ("",))[0] != "clock")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in instances.items():
        entry = sums[classes[name]]
        entry[0] += 1
        for index, value in enumerate(values, 1):
            entry[index] += value

    rows = []
    differences = []
    for part in PARTS:
        names = CLASSES[part] + (["unclassed clock cells"] if part == "clock" else [])
        total = [0, 0.0, 0.0, 0.0, 0.0]
        for kind in names:
            entry = sums.get((part, kind))
            if not entry:
                continue
            rows.append([part, kind, f"{entry[0]:,}"] + [milliwatts(value) for value in entry[1:]])
            total = [a + b for a, b in zip(total, entry)]
        signoff = figures[f"{part}_power_mw"]
        differences.append((part, total[4], signoff))
        rows.append([part, "all", f"{total[0]:,}"] + [milliwatts(value) for value in total[1:]])
    own = [sum(entry[index] for (part, _), entry in sums.items() if part in PARTS) for index in range(5)]
    rows.append(["own", "all", f"{own[0]:,}"] + [milliwatts(value) for value in own[1:]])
    class_table = table(["part", "class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"],
                        rows, ["<", "<", ">", ">", ">", ">", ">"])

    # Against the sign-off's own figures
    rows = [[f"{part}_power_mw", f"{ours:.6f}", f"{signoff:.6f}", f"{(ours - signoff) * 1e3:+.4f}"]
            for part, ours, signoff in differences]
    macro = sums.get(("macro", "macro"), [0, 0.0, 0.0, 0.0, 0.0])
    for index, kind in enumerate(("internal", "switching", "leakage"), 1):
        ours = own[index] + macro[index]
        signoff = figures[f"{kind}_power_mw"]
        rows.append([f"{kind}_power_mw (own + macros' Liberty)", f"{ours:.6f}", f"{signoff:.6f}",
                     f"{(ours - signoff) * 1e3:+.4f}"])
    check_table = table(["figure", "classes mW", "sign-off mW", "difference uW"], rows)

    sections = [("Own cells' power by class", class_table), ("Classes against the sign-off", check_table)]

    # Wire and pin capacitance by class of the driving cell
    if args.pnr and args.db:
        folder = os.path.dirname(os.path.abspath(args.out))
        capacitance = run_session(args.pnr, args.db, libraries, spef, f"{power_folder}/ports.sdc", folder)
        missing = [name for name in nets if name not in capacitance]
        if missing:
            fail(f"{len(missing)} nets of the parasitics are not in the session, first {missing[0]}")
        spef_wire = sum(net.ground + net.coupling for net in nets.values())
        session_wire = sum(capacitance[name][1] for name in nets)
        per_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
        outputs = collections.defaultdict(lambda: [0.0, 0.0])
        for name, net in nets.items():
            kind = net_class(net, classes, macros)
            pin, wire = capacitance[name]
            entry = per_class[kind]
            entry[0] += 1
            entry[1] += wire
            entry[2] += pin
            if net.driver and net.driver[0] not in ("", "port"):
                outputs[net.driver[0]][0] += wire
                outputs[net.driver[0]][1] += pin

        # A cell's switching power is split by the wire share of the nets it
        # drives, which assumes every output of a cell toggles alike
        switching = collections.defaultdict(float)
        on_wire = collections.defaultdict(float)
        for name, (wire, pin) in outputs.items():
            if name not in instances:
                fail(f"{name} drives a net of the parasitics but is not in the power run")
            cell, values = instances[name]
            kind = classes[name][1]
            if kind == "macro":
                kind = "tile outputs" if cell == "sru_tile" else "SRAM outputs"
            value = values[1]
            switching[kind] += value
            if wire + pin > 0:
                on_wire[kind] += value * wire / (wire + pin)
        order = [kind for part in PARTS for kind in CLASSES[part]] + \
                ["unclassed clock cells", "clock ports", "input ports", "tile outputs", "SRAM outputs", "undriven"]
        rows = []
        for kind in order:
            if kind not in per_class:
                continue
            count, wire, pin = per_class[kind]
            share = f"{100.0 * wire / (wire + pin):.1f} %" if wire + pin else "-"
            power = [milliwatts(switching[kind]), milliwatts(on_wire[kind])] if kind in switching else ["-", "-"]
            rows.append([kind, f"{count:,}", f"{wire:,.1f}", f"{pin:,.1f}", share] + power)
        wire = sum(entry[1] for entry in per_class.values())
        pin = sum(entry[2] for entry in per_class.values())
        rows.append(["all", f"{len(nets):,}", f"{wire:,.1f}", f"{pin:,.1f}", f"{100.0 * wire / (wire + pin):.1f} %",
                     milliwatts(sum(switching.values())), milliwatts(sum(on_wire.values()))])
        sections.append(("Nets by class of the driving cell", table(
            ["nets driven by", "nets", "wire fF", "pin fF", "wire share", "switching mW", "on wires mW (est.)"], rows)))
        sections.append(("Wire capacitance, parasitics against the session", table(
            ["source", "fF"], [["parasitics, all nets", f"{spef_wire:,.1f}"],
                               ["session, same nets", f"{session_wire:,.1f}"]])))

    with open(args.out, "w") as handle:
        for title, text in sections:
            handle.write(f"{title}\n{'-' * len(title)}\n\n{text}\n\n")
        if unclassed:
            handle.write(f"{len(unclassed)} cells of the clock group drive no traced clock net, "
                         f"such as {unclassed[0]}.\n")
        if untimed:
            handle.write(f"{len(untimed)} cells drive a traced clock net outside the clock group, "
                         f"such as {untimed[0]}.\n")
    worst = max(abs(ours - signoff) for _, ours, signoff in differences)
    for part, ours, signoff in differences:
        if abs(ours - signoff) > 1e-3 * max(1.0, signoff):
            fail(f"the {part} classes add up to {ours:.4f} mW, the sign-off gives {signoff:.4f} mW")
    print(f"power classes: {len(clock_nets)} clock nets, {own[0]:,} own cells, {own[4]:.4f} mW own, "
          f"parts within {worst * 1e3:.4f} uW of the sign-off, tables in {args.out}")


if __name__ == "__main__":
    main()
