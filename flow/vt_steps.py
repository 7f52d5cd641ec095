#!/usr/bin/env python3
"""SLVT cells of the top by layout stage and by the step that chose them.

Each stage is given as LABEL=FILE, a DEF or the synthesis netlist, in flow
order. The step of a stage is what changed between it and the stage before.
"""

import argparse
import re
import sys
from collections import Counter

VT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Path classes by the endpoint of a cell's worst setup path, first match
# wins. Port paths go by their port whatever register they reach.
PATH_CLASSES = [
    ("from input ports", lambda start, end: "/" not in start),
    ("to output ports", lambda start, end: "/" not in end),
    ("fraction lanes, product", lambda start, end: re.match(r"g_lane\[\d+\]\.u_fraction\.product_(sum|carry)\[", end)),
    ("fraction lanes, accumulate loop", lambda start, end: re.match(r"g_lane\[\d+\]\.u_fraction\.sum\[", end)),
    ("fraction lanes, other", lambda start, end: end.startswith("g_lane[")),
    ("tile inputs", lambda start, end: re.match(r"g_tile\[\d+\]\.u_tile/", end)),
    ("tile feed registers", lambda start, end: end.startswith("u_root.g_tile[")),
    ("SRAM inputs", lambda start, end: re.search(r"u_ram/\w+", end)),
    ("control and APB", lambda start, end: end.startswith("u_control.")),
    ("other registers", lambda start, end: True),
]


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = match.group(2)
    raise ValueError(f"no END COMPONENTS in {path}")


# Escaped Verilog names lose the backslash, and their brackets take the
# DEF's escape, so that a register keeps one name from netlist to layout.
def verilog_cells(path):
    cells = {}
    with open(path) as netlist:
        for master, name in VERILOG_CELL.findall(netlist.read()):
            if name.startswith("\\"):
                name = re.sub(r"([\[\]])", r"\\\1", name[1:])
            cells[name] = master
    return cells


def standard_cells(path):
    cells = def_cells(path) if path.endswith(".def") else verilog_cells(path)
    kept = {}
    for name, master in cells.items():
        match = VT_CELL.match(master)
        if match and not PHYSICAL.match(master):
            kept[name] = (match.group(1), match.group(2))
    if not kept:
        raise ValueError(f"no standard cells in {path}")
    return kept


# Cells that a step adds are named by the tool that added them, the number
# dropped (hold123, rebuffer45, clkbuf_leaf_3__05372_). Synthesis names are
# kept whole as "netlist" cells.
def prefix(name):
    if re.match(r"^_\d+_$", name) or "$" in name or "." in name:
        return "netlist"
    match = re.match(r"^([A-Za-z]+(?:_[a-z]+)?)", name)
    return match.group(1) if match else name


def change_kind(before, after):
    base_before, vt_before = before
    base_after, vt_after = after
    if base_before == base_after:
        kind = "Vt swap"
    elif vt_before == vt_after:
        kind = "resized"
    else:
        kind = "resized and Vt swapped"
    return f"{kind} (clock gate)" if base_after.startswith("ICG") else kind


def step_changes(before, after):
    """SLVT cells a step brought in or took away, by kind"""
    added = Counter()
    dropped = Counter()
    for name, cell in after.items():
        if cell[1] != "SL":
            continue
        if name not in before:
            added[f"new {prefix(name)}"] += 1
        elif before[name][1] != "SL":
            added[f"{change_kind(before[name], cell)} from {FLAVORS[before[name][1]]}"] += 1
    for name, cell in before.items():
        if cell[1] != "SL":
            continue
        if name not in after:
            dropped[f"removed {prefix(name)}"] += 1
        elif after[name][1] != "SL":
            dropped[f"{change_kind(cell, after[name])} to {FLAVORS[after[name][1]]}"] += 1
    return added, dropped


def share(cells):
    flavors = Counter(vt for _, vt in cells.values())
    return flavors["SL"], len(cells)


def path_class(start, end):
    return next(name for name, test in PATH_CLASSES if test(start, end))


# Register groups: the endpoint with its bit indices and register suffix
# taken off (g_lane[*].u_fraction.sum)
def register_group(end):
    return re.sub(r"\$_\w+", "", re.sub(r"\[\d+\]", "[*]", end.split("/")[0]))


def read_paths(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]
    if not rows or "timing" not in header:
        raise ValueError(f"no cells in {path}")
    return {row["cell"]: row for row in rows}


def signoff_setup(path):
    """Worst setup slack of each endpoint in a sign-off's sta.tsv, in ps"""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"] and fields[2] in ("setup", "output setup"):
                slack = 1000.0 * float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise ValueError(f"no setup slack in {path}")
    return slacks


def print_paths(chosen_by, labels, paths, endpoints):
    missing = set(chosen_by) - set(paths)
    if missing:
        sys.exit(f"vt steps: {len(missing)} SLVT cells have no row in the path table, such as {min(missing)}")
    rows = {}
    for name, step in chosen_by.items():
        row = paths[name]
        if row["timing"] == "timed":
            key = path_class(row["startpoint"], row["endpoint"])
        else:
            key = f"no timed path ({row['timing']})"
        rows.setdefault(key, []).append((step, row))

    steps = [label for label in labels if label in set(chosen_by.values())]
    order = [name for name, _ in PATH_CLASSES] + sorted(key for key in rows if key.startswith("no timed"))
    print("\nSLVT cells by the path class of their worst setup path, and the step that chose them")
    print(f"{'class':34} {'cells':>6} " + " ".join(f"{step[:14]:>14}" for step in steps)
          + f" {'through ps':>10} {'sign-off ps':>11}")
    for key in order:
        if key not in rows:
            continue
        count = Counter(step for step, _ in rows[key])
        timed = [row for _, row in rows[key] if row["timing"] == "timed"]
        through = f"{min(float(row['slack_ps']) for row in timed):.1f}" if timed else "-"
        ends = [endpoints[row["endpoint"]] for row in timed if row["endpoint"] in endpoints] if endpoints else []
        signed = f"{min(ends):.1f}" if ends else "-"
        print(f"{key:34} {len(rows[key]):6d} " + " ".join(f"{count[step]:14d}" for step in steps)
              + f" {through:>10} {signed:>11}")
    print(f"{'all':34} {len(chosen_by):6d} "
          + " ".join(f"{Counter(chosen_by.values())[step]:14d}" for step in steps))

    groups = {}
    for name, step in chosen_by.items():
        row = paths[name]
        if row["timing"] == "timed":
            groups.setdefault(register_group(row["endpoint"]), []).append(float(row["slack_ps"]))
    print("\nSLVT cells by the register group at the end of their worst setup path")
    print(f"{'group':56} {'cells':>6} {'through ps':>10}")
    for group, slacks in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        print(f"{group:56} {len(slacks):6d} {min(slacks):10.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", metavar="LABEL=FILE")
    parser.add_argument("--origins", help="TSV of the last stage's SLVT cells with the step that chose each")
    parser.add_argument("--paths", help="worst setup path through each SLVT cell of the last stage (vt_paths.tcl)")
    parser.add_argument("--endpoints", help="sign-off sta.tsv, for the worst setup slack at the same endpoints")
    args = parser.parse_args()

    stages = []
    for entry in args.stages:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            sys.exit(f"vt steps: {entry} is not LABEL=FILE")
        try:
            stages.append((label, path, standard_cells(path)))
        except (OSError, ValueError) as error:
            sys.exit(f"vt steps: can't read {path}: {error}")

    # Stages
    print(f"{'stage':24} {'cells':>7} {'SLVT':>6} {'share':>6}  file")
    for label, path, cells in stages:
        slvt, total = share(cells)
        print(f"{label:24} {total:7d} {slvt:6d} {100.0 * slvt / total:5.1f}%  {path}")

    # Steps
    chosen_by = {name: stages[0][0] for name, cell in stages[0][2].items() if cell[1] == "SL"}
    kind_of = {name: "netlist" for name in chosen_by}
    for (_, _, before), (label, _, after) in zip(stages, stages[1:]):
        added, dropped = step_changes(before, after)
        net = sum(added.values()) - sum(dropped.values())
        print(f"\nstep {label}: {sum(added.values())} SLVT cells in, {sum(dropped.values())} out, net {net:+d}")
        for kind, count in added.most_common():
            print(f"  in   {count:6d}  {kind}")
        for kind, count in dropped.most_common():
            print(f"  out  {count:6d}  {kind}")
        for name, cell in after.items():
            if cell[1] != "SL":
                chosen_by.pop(name, None)
                kind_of.pop(name, None)
            elif name not in before:
                chosen_by[name] = label
                kind_of[name] = f"new {prefix(name)}"
            elif before[name][1] != "SL":
                chosen_by[name] = label
                kind_of[name] = change_kind(before[name], cell)
        for name in list(chosen_by):
            if name not in after:
                del chosen_by[name]
                del kind_of[name]

    # SLVT cells of the last stage by the step that chose them
    last = stages[-1][2]
    print(f"\nSLVT cells of {stages[-1][0]} by the step that chose them")
    for label, count in Counter(chosen_by.values()).most_common():
        print(f"  {count:6d}  {label}")
    if args.origins:
        with open(args.origins, "w") as table:
            table.write("cell\tmaster\tstep\tkind\n")
            for name in sorted(chosen_by):
                base, vt = last[name]
                table.write(f"{name}\t{base}_ASAP7_75t_{vt}\t{chosen_by[name]}\t{kind_of[name]}\n")
        print(f"origins of {len(chosen_by)} cells written to {args.origins}")
    if args.paths:
        try:
            paths = read_paths(args.paths)
            endpoints = signoff_setup(args.endpoints) if args.endpoints else {}
        except (OSError, ValueError) as error:
            sys.exit(f"vt steps: {error}")
        print_paths(chosen_by, [label for label, _, _ in stages], paths, endpoints)


if __name__ == "__main__":
    main()
