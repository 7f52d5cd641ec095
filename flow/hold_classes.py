#!/usr/bin/env python3
"""Hold cells of the top by layout step and by endpoint class."""

import argparse
import re
import sys
from collections import Counter, OrderedDict

HOLD_CELL = re.compile(r"^hold\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

CLASSES = ["input stream", "scan inputs", "APB", "into a tile", "out of a tile",
           "SRAM pins", "output ports", "internal", "unclassified"]


def hold_cells(path):
    """Names of the hold cells in the COMPONENTS section of a DEF."""
    names = set()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and HOLD_CELL.match(match.group(1)):
                    names.add(match.group(1))
    return names


def port_class(name):
    if name.startswith("in_"):
        return "input stream"
    if name.startswith("scan_in") or name == "scan_en":
        return "scan inputs"
    if name.startswith("apb_"):
        return "APB"
    return None


def classify(row):
    """Class of one hold cell from its worst hold path, or from the cells
    around it where no constrained path passes it. Ports come first, then
    the APB clock, the tiles' edges, the SRAMs, the output ports and last
    the top's own registers."""
    start, start_kind, end_kind = row["start"], row["start_kind"], row["end_kind"]
    served = [entry.split(":", 1) for entry in row["served"].split()]
    served_kinds = {kind for kind, _ in served}
    beyond = {entry.split("=")[0] for entry in row["beyond_logic"].split()}
    if row["slack"] == "none":
        start_kinds = set(start_kind.split(","))
        end_kinds = served_kinds | beyond
    else:
        start_kinds = {start_kind}
        end_kinds = {end_kind}
    if "port" in start_kinds and row["slack"] != "none":
        found = port_class(start)
        if found:
            return found
    if "apb_register" in start_kinds | end_kinds:
        return "APB"
    if "tile" in end_kinds:
        return "into a tile"
    if "tile" in start_kinds:
        return "out of a tile"
    if "sram" in start_kinds | end_kinds:
        return "SRAM pins"
    if "port" in end_kinds:
        return "output ports"
    if "register" in start_kinds and "register" in end_kinds:
        return "internal"
    return "unclassified"


def read_cells(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = []
        for line in table:
            fields = line.rstrip("\n").split("\t")
            fields += [""] * (len(header) - len(fields))
            rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="STEP=DEF",
                        help="a DEF after a step, in flow order; the step's margin may follow as STEP=DEF=MARGIN")
    parser.add_argument("--cells", help="table of the final DEF's hold cells from hold_classes.tcl")
    parser.add_argument("--classes-out", help="writes each hold cell with its step and class")
    arguments = parser.parse_args()

    # Hold cells by step
    steps = OrderedDict()
    margins = {}
    for item in arguments.defs:
        parts = item.split("=")
        if len(parts) not in (2, 3):
            sys.exit(f"hold_classes: '{item}' is not STEP=DEF or STEP=DEF=MARGIN")
        steps[parts[0]] = hold_cells(parts[1])
        margins[parts[0]] = parts[2] if len(parts) == 3 else "-"

    print(f"{'after step':<26} {'margin':>8} {'hold cells':>10} {'added':>6} {'removed':>8}")
    before = set()
    first_seen = {}
    for step, names in steps.items():
        added = names - before
        removed = before - names
        for name in added:
            first_seen.setdefault(name, step)
        print(f"{step:<26} {margins[step]:>8} {len(names):>10} {len(added):>6} {len(removed):>8}")
        before = names

    if not arguments.cells:
        return

    # Hold cells by class and step
    rows = read_cells(arguments.cells)
    final = list(steps)[-1]
    missing = steps[final] - {row["cell"] for row in rows}
    if missing:
        sys.exit(f"hold_classes: {len(missing)} hold cells of {final} are not in {arguments.cells}")
    table = Counter()
    untimed = Counter()
    for row in rows:
        row["step"] = first_seen.get(row["cell"], "?")
        row["class"] = classify(row)
        table[row["class"], row["step"]] += 1
        if row["slack"] == "none":
            untimed[row["class"]] += 1

    added_steps = [step for step in steps if any(key[1] == step for key in table)]
    width = max(len(step) for step in added_steps) + 1
    print()
    print(f"{'class':<14}" + "".join(f"{step:>{width}}" for step in added_steps) + f"{'total':>7}{'untimed':>8}")
    for name in CLASSES:
        counts = [table[name, step] for step in added_steps]
        if sum(counts):
            print(f"{name:<14}" + "".join(f"{count:>{width}}" for count in counts)
                  + f"{sum(counts):>7}{untimed[name]:>8}")
    totals = [sum(table[name, step] for name in CLASSES) for step in added_steps]
    print(f"{'total':<14}" + "".join(f"{count:>{width}}" for count in totals) + f"{sum(totals):>7}"
          + f"{sum(untimed.values()):>8}")

    if arguments.classes_out:
        with open(arguments.classes_out, "w") as out:
            out.write("cell\tstep\tclass\tslack\tstart\tend\tserved\tbeyond_logic\n")
            for row in sorted(rows, key=lambda row: int(row["cell"][4:])):
                out.write("\t".join([row["cell"], row["step"], row["class"], row["slack"], row["start"],
                                     row["end"], row["served"], row["beyond_logic"]]) + "\n")


if __name__ == "__main__":
    main()
